set ::check_name hold_cells
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

# SESSION
# One mode (TABLE_SDC) at one corner (CHECK_CORNER), on that corner's
# sign-off parasitics (TABLE_SPEF).
set corner $::env(CHECK_CORNER)
set sdc $::env(TABLE_SDC)
set spef $::env(TABLE_SPEF)
foreach file [list $sdc $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set ::check_figures [open $::env(CHECK_FIGURES) w]

# DESIGN
foreach library [check_libraries $corner] {
  if {![file readable $library]} {
    error "cannot read the library $library"
  }
  read_liberty $library
}
check_read_layout

# CONSTRAINTS AND PARASITICS
# The parasitics are read before the constraints, because the port delays
# count from the mean clock arrival at the registers, and again after them,
# because the constraints set the port loads. Sign-off reads them the same way.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
check_annotation $spef
# The shift constraints hold scan enable on the scan flip-flops' SE pins and
# the functional ones on the scan_en port, so the value that every SE pin
# takes stands for scan_en. The spare flip-flops have SE tied low.
set scan_flops [lmap cell [get_cells -filter "ref_name =~ SDF*"] {
  expr {[string match spare_* [get_full_name $cell]] ? [continue] : $cell}
}]
set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set values [lsort -unique [lmap pin $scan_enables {sta::pin_sim_logic_value $pin}]]
check_figure case scan_en [expr {[llength $values] == 1 ? $values : "mixed"}]
check_figure case scan_mode [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_mode]]]
sta::with_output_to_variable worst {report_worst_slack -min -digits 3}
if {![regexp {(-?[0-9.]+)\s*$} $worst -> worst]} {
  error "unparsed worst slack: $worst"
}
check_figure worst $worst

# HOLD CELLS AND THEIR ENDS
# Every cell that hold repair inserted is named hold<N>. Its ends are the
# pins with a timing check, and the output ports, that its output reaches
# through further hold cells and any logic. Every arc is followed, so that the
# ends do not depend on the mode's case analysis.
set ends {}
foreach cell [get_cells hold*] {
  set name [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set found {}
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -trace_arcs all] {
    set end [get_full_name $pin]
    if {$end ni $found} {
      lappend found $end
    }
  }
  foreach end $found {
    dict set ends $end 1
  }
  check_figure cell $name [get_property $cell ref_name] [join [lsort $found] " "]
}

# Hold repair may also resize a cell into a hold delay cell. Such cells are
# listed but not counted, since repair did not insert them.
foreach cell [get_cells -quiet -filter "ref_name =~ HB*xp67_*"] {
  set name [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $name]} {
    check_figure resized $name [get_property $cell ref_name]
  }
}

# WORST HOLD PATH AT EACH END
proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

foreach end [dict keys $ends] {
  set pin [get_pins -quiet $end]
  if {$pin ne ""} {
    set kind pin
    set master [get_property [get_cells -of_objects $pin] ref_name]
  } else {
    set pin [get_ports -quiet $end]
    if {$pin eq ""} {
      error "the end $end is neither a pin nor a port"
    }
    set kind port
    set master -
  }
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    check_figure end $end $kind $master - - - - -
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set start_kind [expr {[get_ports -quiet [get_full_name $start]] ne "" ? "port" : "pin"}]
  check_figure end $end $kind $master [format %.3f [get_property $path slack]] \
    [get_full_name $start] $start_kind [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]]
}

# CLOCK DOMAIN OF EACH REGISTER
# A register's domain is the clock that reaches its clock pin in this mode.
foreach pin [all_registers -clock_pins] {
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  check_figure domain [get_full_name [get_cells -of_objects $pin]] [expr {[llength $clocks] ? [join $clocks " "] : "-"}]
}
check_corner_done
