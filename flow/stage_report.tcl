# Prints, for each scene (corner, and mode where there are two), the worst
# and total slack of setup and hold with the count of failing ends, and each
# functional clock's latency and skew at its registers, in lines that start
# with the stage's name.
proc report_stage {stage} {
  set scenes [expr {[info exists ::report_scenes] ? $::report_scenes : {slow fast}}]
  foreach corner $scenes {
    foreach {check delay} {setup max hold min} {
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
        incr failing
      }
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "%s: %s %s worst %.1f total %.1f failing %d" $stage $corner $check $worst $total $failing]
    }
  }

  # The first block of each report is the rising edge.
  foreach corner {slow fast} {
    foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
      sta::with_output_to_variable text {report_clock_latency -corner $corner -clock $clock}
      if {[regexp {(-?[\d.]+)\s+(-?[\d.]+) latency\s+(-?[\d.]+) skew} $text -> early late skew]} {
        puts [format "%s: %s %s latency %.1f to %.1f skew %.1f" $stage $corner $clock $early $late $skew]
      } else {
        puts "$stage: $corner $clock has no latency"
      }
    }
  }
  report_design_area
}
