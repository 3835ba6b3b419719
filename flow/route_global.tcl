source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] modes.tcl]
set block [ord::get_db_block]

# DESIGN RULES AND SETUP
# scan_en and scan_mode are held by case analysis, so their buffer trees are
# repaired on the global routes with the case lifted. Setup is repaired in
# functional mode. Hold is not: the global-route estimates clock the latest
# registers up to 31 ps later than extraction, so hold repaired here pads
# paths that the routed layout does not need. The scan clock keeps the
# balance of the clock tree stage for the same reason.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
repair_timing_helper -setup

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

add_shift_mode
estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_report.tcl]
report_stage grt
