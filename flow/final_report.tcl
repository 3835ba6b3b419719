# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, so both corners read the same
# parasitics, each by its own name.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_spef -name final $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [info script]] modes.tcl]
add_shift_mode final
source [file join [file dirname [info script]] stage_report.tcl]
report_stage final
