set ::check_name clock_tree
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

set clocks core_clk
for {set lane 0} {$lane < 20} {incr lane} {
  lappend clocks lane_clk_$lane
}

# CORNER SESSION
# Insertion is the latest arrival of the clock's rising edge from its port at
# any sink. Skew is taken over every sink too, SRAM clock pins included, on
# the late arrivals, so the derates of the shared trunk cancel. The skew over
# the flip-flops and latches alone is noted beside it.
if {[check_is_corner_session]} {
  check_load_design
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      check_figure $clock 0 0 0 - - - - - -
      continue
    }
    set sinks 0
    set registers 0
    set unread 0
    set latest ""
    set earliest ""
    set register_latest ""
    set register_earliest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [check_clock_arrival $pin $clock]
      if {[llength $arrival] != 2} {
        incr unread
        continue
      }
      set late [lindex $arrival 1]
      set name [get_full_name $pin]
      incr sinks
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
      if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late $name]
      }
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::check_macros} continue
      incr registers
      if {$register_latest eq "" || $late > $register_latest} {
        set register_latest $late
      }
      if {$register_earliest eq "" || $late < $register_earliest} {
        set register_earliest $late
      }
    }
    if {$registers == 0} {
      check_figure $clock $sinks $registers $unread - - - - - -
      continue
    }
    set register_skew [format %.1f [expr {$register_latest - $register_earliest}]]
    check_figure $clock $sinks $registers $unread {*}$latest {*}$earliest $register_skew
  }
  check_corner_done
  exit 0
}

# JUDGEMENT
# The specification binds both limits at the slow corner; the fast corner is
# held to them as well.
check_run {
  set insertion_limit [check_limit CHECK_INSERTION_PS 350]
  set skew_limit [check_limit CHECK_SKEW_PS 80]
  set figures [check_corner_sessions [info script]]
  dict for {corner table} $figures {
    if {[dict exists $table note]} {
      check_note "$corner: [join [dict get $table note]]"
    }
    if {![dict exists $table parasitics]} {
      check_result 0 "$corner parasitics: no record"
    } else {
      lassign [dict get $table parasitics] good text
      check_result [expr {$good == 1}] "$corner parasitics: $text"
    }
    foreach clock $clocks {
      if {![dict exists $table $clock]} {
        check_result 0 "$corner $clock: no figures"
        continue
      }
      lassign [dict get $table $clock] sinks registers unread latest latest_pin earliest earliest_pin register_skew
      if {$sinks == 0 || $registers == 0 || $unread > 0 || ![string is double -strict $latest]} {
        check_result 0 "$corner $clock: $sinks sinks, $registers registers, $unread arrivals unread"
        continue
      }
      set skew [expr {$latest - $earliest}]
      check_result [expr {$latest <= $insertion_limit}] [format "%s %s insertion %.1f ps (limit %g) at %s, %d sinks" \
        $corner $clock $latest $insertion_limit $latest_pin $sinks]
      check_result [expr {$skew <= $skew_limit}] [format "%s %s skew %.1f ps (limit %g), %.1f at %s to %.1f at %s over %d sinks (%d registers alone: %s ps)" \
        $corner $clock $skew $skew_limit $earliest $earliest_pin $latest $latest_pin $sinks $registers $register_skew]
    }
  }
}
