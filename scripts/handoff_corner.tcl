set ::check_name handoff
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

set corner $::env(HANDOFF_CORNER)
set grade $::env(SCRB_GRADE)
set out [file normalize $::env(HANDOFF_OUT)]
set spef [file join $::env(HANDOFF_SPEF) $corner.spef]
file mkdir $out
set ::check_figures [open $out/scrb_$corner.notes w]

# DESIGN
foreach library [check_libraries $corner] {
  if {![file readable $library]} {
    error "cannot read the library $library"
  }
  read_liberty $library
}
check_read_layout

# PARASITICS
# The parasitics go in ahead of the constraints, so that the mean clock
# arrivals behind each port delay are taken on the extracted layout.
if {![file readable $spef]} {
  error "cannot read the parasitics $spef"
}
read_spef $spef
check_annotation $spef

# PORT DELAYS AS SET
# Every port delay that the constraints set is logged with its clock, for the
# top's budget file.
set ::port_delays {}
proc log_port_delay {command op} {
  set kind [namespace tail [lindex $command 0]]
  set clock ""
  set sides {}
  set words {}
  set rest [lrange $command 1 end]
  for {set i 0} {$i < [llength $rest]} {incr i} {
    set word [lindex $rest $i]
    switch -- $word {
      -clock { set clock [lindex $rest [incr i]] }
      -reference_pin { incr i }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
      default { lappend words $word }
    }
  }
  if {[llength $words] != 2} {
    error "unparsed port delay: $command"
  }
  lassign $words delay ports
  if {$sides eq ""} {
    set sides {max min}
  }
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  lappend ::port_delays [list $kind $clock $sides $delay $names]
}
set delay_commands [lmap command {set_input_delay set_output_delay} { namespace origin $command }]
foreach command $delay_commands {
  trace add execution $command enter log_port_delay
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach command $delay_commands {
  trace remove execution $command enter log_port_delay
}
if {![llength $::port_delays]} {
  error "the constraints set no port delay that could be logged"
}
report_checks -path_delay max -format end > /dev/null

# TIMING MODEL
# The library is named by grade and corner, so that a top that reads the
# models of both grades can tell them apart.
write_timing_model -library_name scrb_${grade}_$corner -cell_name scrb $out/scrb_$corner.lib

# CLOCK INSERTION
# Latency from the clock port to each register's clock pin, midway between
# its early and late arrival, as the port budgets count it. SRAMs and clock
# gates are left out of the sinks.
set table [open $out/insertion_$corner.tsv w]
foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "$clock reaches no register"
  }
  set times {}
  dict for {pin corners} $pins {
    lappend times {*}[dict values $corners]
  }
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
  set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
  puts $table [join [list $clock $corner [dict size $pins] [format %.1f $low] [format %.1f $mean] [format %.1f $high]] \t]
}
close $table

# PORT BUDGETS
set budgets [open $out/budgets_$corner.sdc w]
foreach entry $::port_delays {
  lassign $entry kind clock sides delay names
  set flags [lmap side $sides { string cat - $side }]
  puts $budgets "$kind -clock $clock [join $flags] $delay \[get_ports {$names}\]"
}
close $budgets

puts $::check_figures end
close $::check_figures
