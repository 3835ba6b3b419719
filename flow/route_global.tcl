source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] modes.tcl]
set block [ord::get_db_block]

# SCAN CONTROLS, SCAN CLOCK AND SHIFT HOLD
# scan_en and scan_mode are held by case analysis, so their buffer trees are
# repaired on the global routes with the case lifted. The scan clock is
# balanced again, and hold repaired in both modes, on the global routes. The
# guides are written again after.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]
balance_scan_clock $block scan_clock_route_delay global_routing
add_shift_mode
estimate_parasitics -global_routing
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

source [file join [file dirname [info script]] stage_report.tcl]
report_stage grt
