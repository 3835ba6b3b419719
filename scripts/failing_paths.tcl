# The worst setup path to each functional endpoint under a slack bound, at one
# corner, written as the timer's JSON path report for failing_paths.py.
set ::check_name failing_paths
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

set corner [check_setting CHECK_CORNER SS]
set ::env(CHECK_CORNER) $corner
set ::env(CHECK_FIGURES) $::check_out/failing_paths.$corner.tsv
file mkdir $::check_out
check_load_design
check_corner_done

set slack_max [check_limit CHECK_SLACK_MAX_PS 0]
set paths $::check_out/failing_paths.$corner.json
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max -format json > $paths
puts "failing_paths: $corner paths with slack under $slack_max ps in $paths"

# SRAM INPUTS
# The worst setup path into any SRAM input pin, failing or not.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
if {[llength $sram_inputs] == 0} {
  error "no SRAM input pins found"
}
set worst [lindex [find_timing_paths -path_delay max -to $sram_inputs -group_path_count 1] 0]
if {$worst eq ""} {
  error "no timed path into an SRAM input"
}
puts [format "failing_paths: worst setup slack into %d SRAM inputs %.1f ps, at %s" [llength $sram_inputs] \
  [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
