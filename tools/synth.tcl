set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, three thresholds; the macros come last so that the first cell library sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_wire_rc -signal -layer M3

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that the
# sign-off RTL check and the equivalence proof pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# SOURCES
set rtl_options [list -top $::env(DESIGN_NAME)]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach folder $::env(SYNTH_INCLUDE_DIRS) {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_cell_usage -flat > $::env(SYNTH_OUT_DIR)/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $::env(SYNTH_OUT_DIR)/paths.rpt
write_register_record -flat $::env(SYNTH_OUT_DIR)/registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
