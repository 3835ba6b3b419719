set ::check_name util_vt
source [file join [file dirname [info script]] check_common.tcl]

check_run {
  # UTILIZATION
  # The floorplan check holds the layout to the floorplan's utilization and
  # its tolerance, so its figure and verdict are taken over as they stand.
  file mkdir $::check_out
  set log $::check_out/util_vt.check_floorplan.log
  set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::check_macros {
    lappend lefs $::platform_dir/lef/$macro.lef
  }
  set ::env(FLOW_LEFS) $lefs
  set ::env(FLOW_DEF) $::check_layout
  set ::env(FLOW_CONFIG) [check_setting FLOW_CONFIG $::project_dir/flow/config.mk]
  catch {exec [info nameofexecutable] -no_splash -exit $::project_dir/scripts/check_floorplan.tcl >& $log}
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp -line {^check_floorplan: utilization ([\d.]+)% of ([\d.]+) um2$} $text -> utilization core]} {
    check_result 0 "utilization: no figure from the floorplan check, see $log"
  } elseif {[regexp -line {^check_floorplan: FAIL (utilization .*)$} $text -> verdict]} {
    check_result 0 "utilization: $verdict"
  } else {
    check_result 1 "utilization: $utilization% of the $core um2 core, within the floorplan check's tolerance around 52%"
  }

  # THRESHOLD VOLTAGES
  # Fill, decap and tap cells and the SRAMs are left out of the count.
  set limit [check_limit CHECK_SLVT_PCT 28]
  check_read_layout
  set cells 0
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  if {$cells == 0} {
    error "the layout has no standard cells"
  }
  set shares [lmap vt {R L SL other} {
    format "%s %.1f%%" $vt [expr {100.0 * ([dict exists $counts $vt] ? [dict get $counts $vt] : 0) / $cells}]
  }]
  set slvt [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $cells}]
  check_result [expr {$slvt <= $limit}] [format "SLVT share %.1f%% of %d standard cells (limit %g%%), by threshold: %s" \
    $slvt $cells $limit [join $shares {, }]]
  if {[dict exists $counts other]} {
    check_result 0 "[dict get $counts other] standard cells of no known threshold"
  }
}
