set ::check_name icg_shift
source [file join [file dirname [info script]] .. .. scripts check_common.tcl]

# A clock gate of the kit with a scan flip-flop and a plain flip-flop behind
# it, read at SS with the shift constraints named by CASE_SDC. The registers
# behind the gate must see the rising edge of scan_clk and have setup and hold
# checks.
proc rising_arrival {pin clock} {
  sta::with_output_to_variable report [list report_arrival [get_pins $pin]]
  foreach line [split $report \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) " [string trim $line] -> early late]
        && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  return {}
}

proc check_path {pin clock delay} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay]
  if {![llength $paths]} {
    return "no path"
  }
  set path [lindex $paths 0]
  if {![$path is_check] || [get_name [$path target_clk]] ne $clock
      || [[$path target_clk_edge] transition] ne "^"} {
    return "no check against the rising edge of $clock"
  }
  format "slack %.1f ps" [sta::time_sta_ui [$path slack]]
}

proc show {command {pattern *}} {
  sta::with_output_to_variable report $command
  foreach line [split [string trimright $report] \n] {
    if {[string match $pattern $line]} {
      check_note $line
    }
  }
}

check_run {
  # DESIGN
  set libraries {}
  foreach vt {RVT LVT} {
    lappend libraries $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  lappend libraries $::platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $::platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  foreach macro $::check_macros {
    lappend libraries $::platform_dir/lib/NLDM/$macro.lib
  }
  # OpenROAD links a netlist only against a technology; sta reads no LEF.
  if {[info commands read_lef] ne ""} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L} {
      read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::check_macros {
      read_lef $::platform_dir/lef/$macro.lef
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog [file join [file dirname [info script]] icg_shift.v]
  link_design icg_shift

  # CONSTRAINTS
  set constraints $::env(CASE_SDC)
  check_note "constraints $constraints, sta_cond_default_arcs_enabled $::sta_cond_default_arcs_enabled"
  read_sdc $constraints

  # GATE ARCS
  show {report_edges -from [get_pins u_gate/CLK] -to [get_pins u_gate/GCLK]}
  show {report_disabled_edges} {*u_gate *}

  # SCAN ENABLE
  # Shift mode must still hold scan enable at every scan flip-flop.
  foreach pin {u_launch/SE u_first/SE} {
    set value [sta::pin_sim_logic_value [get_pins $pin]]
    check_result [expr {$value eq "1"}] "$pin held at $value"
  }

  # REGISTERS BEHIND THE GATE
  foreach {clock_pin data_pin} {u_first/CLK u_first/SI u_second/CLK u_second/D} {
    set arrival [rising_arrival $clock_pin scan_clk]
    check_result [expr {[llength $arrival] == 2}] \
      "$clock_pin rising scan_clk arrival [expr {[llength $arrival] ? [join $arrival :] : {none}}]"
    foreach delay {max min} {
      set result [check_path $data_pin scan_clk $delay]
      check_result [string match slack* $result] "$data_pin $delay: $result"
    }
  }

  # GATE TEST PIN
  # scan_en is data at the gate, so its clock gating check is timed.
  foreach delay {max min} {
    set result [check_path u_gate/SE scan_clk $delay]
    check_result [string match slack* $result] "u_gate/SE $delay: $result"
  }
}
