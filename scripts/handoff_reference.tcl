set ::check_name handoff
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

set mode $::env(HANDOFF_MODE)
set name [check_setting HANDOFF_TABLE $mode]
set corners $::env(HANDOFF_CORNERS)
set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out/reference
set ::check_figures [open $out/reference/$name.notes w]

# DESIGN
# Both corners are timed in one session, as the flow does after the clock
# tree, so that the helper chooses one register pin that is near the mean
# arrival at every corner.
define_corners {*}$corners
foreach corner $corners {
  foreach library [check_libraries $corner] {
    if {![file readable $library]} {
      error "cannot read the library $library"
    }
    read_liberty -corner $corner $library
  }
}
check_read_layout

# PARASITICS
# Read ahead of the constraints, so that the mean clock arrival behind each
# port delay is taken on the extracted layout.
foreach corner $corners {
  set spef [file join $out scrb_$corner.spef]
  if {![file readable $spef]} {
    error "cannot read the parasitics $spef"
  }
  read_spef -corner $corner $spef
}
check_annotation $spef

# REFERENCES AS SET
# The clock and reference pin of every port delay that the constraints set.
set ::references {}
proc log_reference {command op} {
  set rest [lrange $command 1 end]
  set clock ""
  set pin ""
  for {set i 0} {$i < [llength $rest]} {incr i} {
    switch -- [lindex $rest $i] {
      -clock { set clock [lindex $rest [incr i]] }
      -reference_pin { set pin [lindex $rest [incr i]] }
    }
  }
  if {$pin ne ""} {
    dict set ::references $clock [get_full_name $pin] $pin
  }
}
set delay_commands [lmap command {set_input_delay set_output_delay} { namespace origin $command }]
foreach command $delay_commands {
  trace add execution $command enter log_reference
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::project_dir/constraints/$mode.sdc
foreach command $delay_commands {
  trace remove execution $command enter log_reference
}
if {![dict size $::references]} {
  error "the $mode constraints set no port delay with a reference pin"
}

# REFERENCE TABLE
# Each reference pin with its own clock latency and the mean over the clock's
# registers at each corner, both midway between early and late, in ps. The
# sinks are those that the helper averages.
set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
set table [open $out/reference/$name.tsv w]
foreach clock [lsort -dictionary [dict keys $::references]] {
  set pins [dict get $::references $clock]
  if {[dict size $pins] != 1} {
    error "$clock has [dict size $pins] reference pins: [dict keys $pins]"
  }
  lassign $pins name pin
  if {![dict exists $sinks $clock $pin]} {
    error "$name is not a sink of $clock"
  }
  foreach corner $corners {
    set times [lmap {sink figures} [dict get $sinks $clock] { dict get $figures $corner }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latency [dict get $sinks $clock $pin $corner]
    puts $table [join [list $clock $corner $name [format %.1f [sta::time_sta_ui $latency]] \
      [format %.1f [sta::time_sta_ui $mean]]] \t]
  }
}
close $table

puts $::check_figures end
close $::check_figures
