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
allow_hold_cells
repair_timing_helper -hold
bar_hold_cells

# SCAN INPUT RESERVE
# The scan inputs' hold in shift mode, counted against the registers' mean
# clock arrival, lost up to 22 ps from the global to the detailed routes at
# the chains' first flip-flops, more than the repair's margin. Each scan
# input gets two more buffers behind its port buffer.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port_buffer [$block findInst "scan_port_buffer_${chain}_input"]
  set loads [lmap iterm [[[$port_buffer findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  for {set step 0} {$step < 2} {incr step} {
    delay_chain_step $block $loads "scan_input_delay_${chain}_$step" [$port_buffer getLocation] global_routing SIGNAL
  }
}
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

source [file join [file dirname [info script]] stage_report.tcl]
report_stage grt
