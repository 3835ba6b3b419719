# The RTL's synthesized netlist, linked and written as the final DEF of the
# layout's results without a layout, so that the structural checks read the
# changed RTL.
set platform $::env(FLOW_HOME)/platforms/asap7
set results build/flow/results/asap7/scrb/g8800
if {[info exists ::env(FAULT_RESULTS)]} {
  set results $::env(FAULT_RESULTS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}

read_verilog $results/1_2_yosys.v
link_design scrb
write_def $results/6_final.def
