set ::check_name handoff
source [file join [file dirname [info script]] check_common.tcl]

set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out
check_read_layout

# Every layer that the block uses is closed over its whole outline, pins aside,
# so that the top routes over the block only above M7.
write_abstract_lef -bloat_occupied_layers $out/scrb.lef
write_verilog -include_pwr_gnd $out/scrb_pg.v
