proc step {name} {
  puts "handoff-sdc-check: step $name"
}

# DESIGN
# OpenROAD links a netlist only against a technology, so the kit's LEF views
# of the cells are read as well; nothing of the block's layout is.
step technology
foreach view $::env(HANDOFF_CHECK_LEFS) {
  read_lef $view
}
step libraries
foreach library $::env(HANDOFF_CHECK_LIBS) {
  read_liberty $library
}
step netlist
read_verilog $::env(HANDOFF_CHECK_NETLIST)
link_design scrb

# CONSTRAINTS AND PARASITICS
# The constraints go first because a load set after the parasitics is timed
# without them.
step constraints
read_sdc $::env(HANDOFF_CHECK_SDC)
step parasitics
read_spef $::env(HANDOFF_CHECK_SPEF)

# UNCONSTRAINED PORTS
# The report goes to a file, because a report this long came back garbled
# through a Tcl variable.
step check_setup
set report $::env(HANDOFF_CHECK_REPORT)
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints > $report
puts "handoff-sdc-check: ports [llength [all_inputs]] inputs [llength [all_outputs]] outputs"

# INPUTS WITHOUT INPUT DELAY
# check_setup lists an input that only a set_max_delay bounds, so the paths
# from such an input are looked up. A path counts only where it ends at a
# timing check or a port: elsewhere it stops at a pin that case analysis
# blocks, as scan_clk does at the clock multiplexers in functional mode.
proc ends_at_check {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {setup recovery}} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

step inputs
set file [open $report]
set listed 0
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: } $line]} {
    set listed [regexp {input ports? missing set_input_delay} $line]
  } elseif {$listed && [regexp {^  (\S+)$} $line -> name]} {
    set bounded 0
    set blocked 0
    set unconstrained 0
    foreach end [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        incr bounded
      } elseif {[$end is_unconstrained] && ![ends_at_check [$end pin]]} {
        incr blocked
      } else {
        incr unconstrained
      }
    }
    if {$unconstrained} {
      set verdict unconstrained
    } elseif {$bounded} {
      set verdict bounded
    } else {
      set verdict unreached
    }
    puts "handoff-sdc-check: input $name $verdict $bounded bounded $blocked blocked $unconstrained unconstrained"
  }
}
close $file

# UNCONSTRAINED ENDPOINTS
# check_setup also lists an endpoint that only a set_max_delay bounds, such as
# the first scan input of a chain in functional mode, so each one is looked up
# as well. Any other has neither a check nor a bound.
step endpoints
set file [open $report]
set listed 0
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: } $line]} {
    set listed [regexp {unconstrained endpoints?\.$} $line]
  } elseif {$listed && [regexp {^  (\S+)$} $line -> name]} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports $name]
    }
    set verdict unconstrained
    foreach end [find_timing_paths -to $object -path_delay max -unconstrained -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        set verdict bounded
      }
    }
    puts "handoff-sdc-check: endpoint $name $verdict"
  }
}
close $file
puts "handoff-sdc-check: end"
