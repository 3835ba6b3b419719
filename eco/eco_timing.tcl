set ::check_name eco_timing
source [file join [file dirname [info script]] .. scripts check_common.tcl]
source [file join [file dirname [info script]] .. scripts timing_setup.tcl]

# PASS CONE TIMING
# Setup at SS and hold at FF of the worst path through each net of the
# change: the pass net, the two latest-arrival bits and, on the ECO's layout,
# the nets that the spare cells drive. One corner a session, as the other
# timing checks do; ECO_MAP is the change's map.tcl.
check_run {
  source $::env(ECO_MAP)
  check_load_design
  set corner $::env(CHECK_CORNER)
  set delay [expr {$corner eq "SS" ? "max" : "min"}]
  set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
  set grade [check_setting SCRB_GRADE 8800]
  foreach change $::eco_changes {
    lassign $change subchannel root gates moves
    set nets [list $root]
    foreach gate $gates {
      lassign $gate name master pins
      foreach {pin net} $pins {
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
    foreach net $nets {
      set object [get_nets -quiet $net]
      if {$object eq ""} {
        check_note "subchannel $subchannel: net $net is not in this layout"
        continue
      }
      set paths [find_timing_paths -through $object -path_delay $delay -group_path_count 1 -endpoint_count 1]
      if {[llength $paths] == 0} {
        check_result 0 "subchannel $subchannel: no timed path through $net"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      check_result [expr {$slack >= 0}] [format "DDR5-%s %s %s subchannel %d through %s: %+.1f ps, %s to %s" \
        $grade $corner $kind $subchannel $net $slack $start $end]
    }
  }
  check_corner_done
}
