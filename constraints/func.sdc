# Times in ps and capacitances in fF, the units of the kit's libraries.
source /opt/signoff/sdc.tcl

# SPEED GRADE
# The grade is the one place that sets the period of core_clk and of every
# lane clock (implementation plan, Speed grade DDR5-8800): DDR5-8000 at
# 1000 ps, DDR5-8800 at 909 ps. The grade comes as SCRB_GRADE, a Tcl or an
# environment variable, from the sign-off configuration's mode or from make.
# Nothing else in the constraints depends on it: port budgets, uncertainties
# and mgmt_clk keep their values in ps.
set grade_periods {8000 1000 8800 909}
if {[info exists ::SCRB_GRADE]} {
  set grade $::SCRB_GRADE
} elseif {[info exists ::env(SCRB_GRADE)]} {
  set grade $::env(SCRB_GRADE)
} else {
  error "func.sdc: no speed grade; set SCRB_GRADE to 8000 or 8800"
}
if {![dict exists $grade_periods $grade]} {
  error "func.sdc: unknown speed grade '$grade'; set SCRB_GRADE to 8000 or 8800"
}
set grade_period [dict get $grade_periods $grade]

# CORE CLOCK
create_clock -name core_clk -period $grade_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# LANE CLOCKS
for {set lane 0} {$lane < 20} {incr lane} {
  create_clock -name lane_clk_$lane -period $grade_period [get_ports "lane_clk\[$lane\]"]
}
set_clock_uncertainty -setup 40 [get_clocks lane_clk_*]
set_clock_uncertainty -hold 10 [get_clocks lane_clk_*]

# MANAGEMENT CLOCK
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 100 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 10 [get_clocks mgmt_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: every clock multiplexer passes its functional clock, and the
# scan enables of the flip-flops and clock gates are off.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have a typical view only, so their delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PHY READ
# Each lane's data and valid count from the mean arrival of its own clock.
for {set lane 0} {$lane < 20} {incr lane} {
  set names [list "phy_rd_valid\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names "phy_rd_data\[$bit\]"
  }
  set ports [get_ports $names]
  set outside [at_mean_arrival lane_clk_$lane]
  set_input_delay {*}$outside -max 450 $ports
  set_input_delay {*}$outside -min 40 $ports
}

# PHY WRITE
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 500 [get_ports {phy_wr_data[*] phy_wr_en[*]}]
set_output_delay {*}$outside -min 0 [get_ports {phy_wr_data[*] phy_wr_en[*]}]

# FRONT END
set fe_inputs [get_ports {fe_wr_data[*] fe_wr_valid[*] fe_cmd_valid[*] fe_cmd_op[*] fe_cmd_addr[*] fe_cmd_tag[*] fe_req_credit[*]}]
set fe_outputs [get_ports {fe_rd_data[*] fe_rd_valid[*] fe_rd_tag[*] fe_rd_status[*] fe_wr_ready[*] fe_cmd_credit[*] fe_req_valid[*] fe_req_op[*] fe_req_addr[*] fe_req_id[*] fe_ready}]
set_input_delay {*}$outside -max 550 $fe_inputs
set_input_delay {*}$outside -min 0 $fe_inputs
set_output_delay {*}$outside -max 550 $fe_outputs
set_output_delay {*}$outside -min 0 $fe_outputs

# SCAN PORTS
# scan_clk has no clock and no delay here: scan_mode selects the functional
# input of every clock multiplexer, so scan_clk reaches no register.
# scan_in reaches only scan inputs, which scan_en = 0 deselects, so it is
# bounded rather than timed to a clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold check on an input that functional mode never samples.
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out needs neither: the layout gates each chain's output with
# scan_mode, so it stays low in functional mode, as the RTL ties it.

# REGISTER PORT
set outside [at_mean_arrival mgmt_clk]
set mgmt_inputs [get_ports {mgmt_req mgmt_we mgmt_addr[*] mgmt_wdata[*]}]
set mgmt_outputs [get_ports {mgmt_ack mgmt_err mgmt_rdata[*] mgmt_irq}]
set_input_delay {*}$outside -max 1600 $mgmt_inputs
set_input_delay {*}$outside -min 0 $mgmt_inputs
set_output_delay {*}$outside -max 1600 $mgmt_outputs
set_output_delay {*}$outside -min 0 $mgmt_outputs

# RESETS
# Each reset is asserted asynchronously and released through a two-flop
# synchronizer in every domain that it clears; the raw input reaches nothing else.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n lane_rst_n}]
set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]
# The reset inputs are asynchronous: their way to the synchronizers is bounded, not timed to a clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n mgmt_rst_n}] -to [get_cells {u_core_reset.stage* u_lane_core_reset.stage* u_mgmt_reset.stage* g_lane_reset[*].u_reset.stage*}]
# The synchronizers take reset release at any phase, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n mgmt_rst_n}]

# LANE CROSSINGS
# The Gray write pointer of each lane changes one bit per lane clock; its
# bits must reach the core's first synchronizer stage within 600 ps of each other.
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_lane[*].u_lane_rx.write_gray*}] -to [get_pins {g_lane[*].u_eb_read.u_write_sync.meta*/D}]
# No hold check across the asynchronous write pointer.
set_false_path -hold -from [get_cells {g_lane[*].u_lane_rx.write_gray*}] -to [get_pins {g_lane[*].u_eb_read.u_write_sync.meta*/D}]
# The Gray read pointer crosses back to each lane's first synchronizer stage, as above.
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_lane[*].u_eb_read.read_gray*}] -to [get_pins {g_lane[*].u_lane_rx.u_read_sync.meta*/D}]
# No hold check across the asynchronous read pointer.
set_false_path -hold -from [get_cells {g_lane[*].u_eb_read.read_gray*}] -to [get_pins {g_lane[*].u_lane_rx.u_read_sync.meta*/D}]
# Buffer entries are read by the core without a synchronizer; the trained read
# pointer keeps them at least one lane cycle old, which holds while they reach
# the capture register within 500 ps.
set_max_delay 500 -ignore_clock_latency -from [get_cells {g_lane[*].u_lane_rx.entry_*}] -to [get_pins {g_lane[*].u_eb_read.capture_*/D g_lane[*].u_eb_read.lap_error*/D}]
# The entry stays stable while the core reads it, so no hold check applies.
set_false_path -hold -from [get_cells {g_lane[*].u_lane_rx.entry_*}] -to [get_pins {g_lane[*].u_eb_read.capture_*/D g_lane[*].u_eb_read.lap_error*/D}]
# The lane's overflow flag is a level into a two-flop synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_cells {g_lane[*].u_lane_rx.overflow*}] -to [get_pins {g_lane[*].u_eb_read.u_overflow_sync.meta*/D}]
# No hold check into the overflow synchronizer.
set_false_path -hold -from [get_cells {g_lane[*].u_lane_rx.overflow*}] -to [get_pins {g_lane[*].u_eb_read.u_overflow_sync.meta*/D}]

# SCAN PATH CROSSINGS
# Where a chain changes clock domain, a lockup latch on the launching clock
# feeds the next domain's scan input. In functional mode that path carries no
# data (scan_en is 0) but joins two asynchronous clocks, so it is bounded like
# a crossing. The latches exist once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  # Lockup latch to the next domain's scan input: bounded, not timed to a clock.
  set_max_delay 800 -ignore_clock_latency -from $lockups
  # No hold check from a lockup latch across the domain change.
  set_false_path -hold -from $lockups
}

# REGISTER PORT CROSSINGS
# Request, acknowledge and ready are levels of a four-phase handshake, each
# into a two-flop synchronizer; the interrupt is a level from the core's registers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_pins {u_mgmt_bridge.u_request_sync.meta*/D}]
# No hold check into the request synchronizer.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_pins {u_mgmt_bridge.u_request_sync.meta*/D}]
# The acknowledge, ready and interrupt levels enter the management domain through synchronizers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_mgmt_bridge.u_acknowledge_sync.meta*/D u_mgmt_bridge.u_ready_sync.meta*/D u_mgmt_bridge.u_irq_sync.meta*/D}]
# No hold check into the management-side synchronizers.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_mgmt_bridge.u_acknowledge_sync.meta*/D u_mgmt_bridge.u_ready_sync.meta*/D u_mgmt_bridge.u_irq_sync.meta*/D}]
# The request bundle is held from before the request level rises until after
# the acknowledge falls, so the core loads it stable.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_mgmt_bridge.request_we* u_mgmt_bridge.request_addr* u_mgmt_bridge.request_wdata*}] -to [get_clocks core_clk]
# The held request bundle needs no hold check.
set_false_path -hold -from [get_cells {u_mgmt_bridge.request_we* u_mgmt_bridge.request_addr* u_mgmt_bridge.request_wdata*}] -to [get_clocks core_clk]
# The response bundle is held from before the acknowledge rises until the next access.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_mgmt_bridge.response_rdata* u_mgmt_bridge.response_err*}] -to [get_clocks mgmt_clk]
# The held response bundle needs no hold check.
set_false_path -hold -from [get_cells {u_mgmt_bridge.response_rdata* u_mgmt_bridge.response_err*}] -to [get_clocks mgmt_clk]
