set ::check_name hold_buffers
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

# ENDPOINTS OF HOLD BUFFERS
# Every chain of repair's hold buffers (named hold<N>) is followed to the pins
# that it feeds. One session, for one mode's constraints (CHECK_SDC) at one
# corner (CHECK_CORNER), writes each such pin with its share of buffers and
# its worst hold path: slack, startpoint, both clocks and the cell.
check_load_design
set block [ord::get_db_block]

# Buffers behind each end: counted back along the chain from the end.
set behind [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[regexp {^hold[0-9]+$} [$sink getName]]} {
        lappend queue [[$sink findITerm Y] getNet]
      } else {
        set end "[$sink getName]/[[$iterm getMTerm] getName]"
        if {$end ni $seen} {
          lappend seen $end
        }
      }
    }
  }
  # A buffer that feeds several ends is shared out among them.
  foreach end $seen {
    dict set behind $end [expr {([dict exists $behind $end] ? [dict get $behind $end] : 0.0) + 1.0 / [llength $seen]}]
  }
}

dict for {end count} $behind {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    check_figure $end $count - - - - -
    continue
  }
  set path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_count 1]
  if {$path eq ""} {
    check_figure $end $count none - - - [get_property [get_cells -of_objects $pin] ref_name]
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  check_figure $end $count [format %.1f [get_property $path slack]] $start \
    [expr {$launch eq "" || $launch eq "NULL" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "" || $capture eq "NULL" ? "-" : [get_name $capture]}] \
    [get_property [get_cells -of_objects $pin] ref_name]
}
check_corner_done
