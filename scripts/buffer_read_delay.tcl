set ::check_name buffer_read
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

# CORNER SESSION
# The capture registers of a lane are found by name, their sources by tracing
# each D pin back to the lane clock's registers, which must all be buffer
# entries. A lane's figure is its worst path from an entry's clock pin through
# the read multiplexer to a capture register.
if {[check_is_corner_session]} {
  check_load_design
  for {set lane 0} {$lane < 20} {incr lane} {
    set ends {}
    foreach cell [get_cells -quiet "g_lane\[$lane\].u_eb_read.capture_* g_lane\[$lane\].u_eb_read.lap_error*"] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend ends $pin
        }
      }
    }
    set entry_pattern [string map {[ \\[ ] \\]} "g_lane\[$lane\].u_lane_rx.entry_*"]
    set entries {}
    set strangers {}
    foreach end $ends {
      foreach source [check_crossing_sources $end core_clk] {
        set name [get_full_name $source]
        if {[string match $entry_pattern $name]} {
          dict set entries $name $source
        } else {
          dict set strangers $name 1
        }
      }
    }
    set worst ""
    set unread 0
    if {[dict size $entries] > 0} {
      foreach end $ends {
        set path [find_timing_paths -from [dict values $entries] -to $end -path_delay max]
        if {[llength $path] == 0} continue
        set delay [check_path_delay $path]
        if {[llength $delay] != 3} {
          incr unread
          continue
        }
        if {$worst eq "" || [lindex $delay 0] > [lindex $worst 0]} {
          set worst $delay
        }
      }
    }
    if {$worst eq ""} {
      set worst {- - -}
    }
    check_figure lane.$lane [llength $ends] [dict size $entries] $unread [join [dict keys $strangers] { }] {*}$worst
  }
  check_corner_done
  exit 0
}

# JUDGEMENT
check_run {
  set limit [check_limit CHECK_DELAY_PS 800]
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
    for {set lane 0} {$lane < 20} {incr lane} {
      if {![dict exists $table lane.$lane]} {
        check_result 0 "$corner lane $lane: no figures"
        continue
      }
      lassign [dict get $table lane.$lane] ends entries unread strangers delay source end
      if {$ends == 0 || $entries == 0 || $unread > 0 || $strangers ne "" || ![string is double -strict $delay]} {
        check_result 0 "$corner lane $lane: $ends capture registers, $entries entry registers, $unread paths unread, other sources: [expr {$strangers eq "" ? "none" : $strangers}]"
        continue
      }
      check_result [expr {$delay <= $limit}] [format "%s lane %d: %.1f ps (limit %g) from %s to %s, %d capture registers, %d entry registers" \
        $corner $lane $delay $limit $source $end $ends $entries]
    }
  }
}
