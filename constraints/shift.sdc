# Times in ps and capacitances in fF, the units of the kit's libraries.
source /opt/signoff/sdc.tcl

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every clock multiplexer passes scan_clk, which so clocks all
# registers, and the reset synchronizers hold their domains out of reset.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flip-flop takes its scan input. scan_en is held at the flip-flops'
# SE pins rather than at its port, which also reaches the clock gates' SE. A
# constant SE makes a gate's conditional CLK to GCLK arc true, and OpenSTA then
# drops the unconditional arc, the only one that passes a rising edge, which
# left every register behind a gate without a clock. The gates' SE stays data,
# so their clock gating checks on it are timed. The spare flip-flops have SE
# tied low and take no part in shift.
set scan_flops {}
foreach cell [get_cells -filter "ref_name =~ SDF*"] {
  if {![string match spare_* [get_full_name $cell]]} {
    lappend scan_flops $cell
  }
}
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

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

# PORTS
# In shift every port, the scan ports among them, has 2 ns of the scan clock's
# 10 ns on the outside.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SYNCHRONIZER FIRST STAGES
# The first flip-flop of every synchronizer is kept out of the chains, and no
# value of it reaches a scan input: every scan input is driven by the chain
# before it, through buffers and lockup latches only, which the floorplan check
# traces for each chain and each scan flip-flop. What these flip-flops capture
# while the chains shift is thus never shifted out, so their hold is not a
# shift path. Repaired all the same, it padded single bits of Gray pointers
# until their spread reached 172 ps at SS, over the 150 ps limit.
set_false_path -hold -to [get_pins {*_sync.meta*/D}]
