# DELAY CHAINS
# Puts one more buffer of a chain ahead of the given loads, beside the cell
# that drives them, and keeps it from repair. A net kept from repair is
# opened for the edit alone. Cells and nets need names of their own, since a
# netlist cannot give one name to both. The parasitics are estimated
# again in the way of the stage (placement or global_routing).
proc delay_chain_step {block loads name location parasitics {type CLOCK} {cell BUFx2_ASAP7_75t_R}} {
  set master [[ord::get_db] findMaster $cell]
  set net [[lindex $loads 0] getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set buffer [odb::dbInst_create $block $master $name]
  set next [odb::dbNet_create $block ${name}_output]
  $next setSigType $type
  [$buffer findITerm A] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $next
  }
  [$buffer findITerm Y] connect $next
  $net setDoNotTouch $kept
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  estimate_parasitics -$parasitics
}

# SCAN CLOCK TREE
# scan_clk reaches the 22 clock multiplexers over one tree: a trunk of
# buffers along the south edge, east and west of the pin, and a short tap
# from the nearest trunk buffer to each multiplexer's scan input. The core
# and management multiplexers tap the root. Registers behind different
# multiplexers then share the trunk up to their taps, so that the derates in
# shift mode apply to less latency on each side. The buffers that placement's
# repair put on the net are removed first.
proc build_scan_clock_tree {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bterm [$block findBTerm scan_clk]
  set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    error "scan clock tree: scan_clk has [llength $loads] loads, not its input buffer alone"
  }
  set input_buffer [[lindex $loads 0] getInst]
  set root [[$input_buffer findITerm Y] getNet]

  # OLD BUFFERS
  set muxes {}
  set removed {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *clock_mux.u_select [$inst getName]]} {
        lappend muxes $inst
        continue
      }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        error "scan clock tree: [$inst getName] is on scan_clk ahead of the multiplexers"
      }
      lappend removed $inst
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $muxes] != 22} {
    error "scan clock tree: scan_clk reaches [llength $muxes] multiplexers, not 22"
  }
  set old_nets [lmap inst $removed { [$inst findITerm Y] getNet }]
  foreach mux $muxes {
    [$mux findITerm B1] disconnect
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # ROOT
  set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set trunk_y [expr {[$core yMin] + round(2.0 * $dbu)}]
  $input_buffer swapMaster $trunk_master
  $input_buffer setLocation $pin_x $trunk_y
  $input_buffer setPlacementStatus PLACED
  $root setSigType CLOCK

  # TRUNK
  # A trunk buffer every 60 um keeps each tap within 30 um of one, and the
  # far ends within three buffers of the root.
  set step [expr {round(60.0 * $dbu)}]
  set nodes [list [list $pin_x $root]]
  foreach {side direction} {west -1 east 1} {
    set net $root
    set x $pin_x
    set index 0
    while {1} {
      set x [expr {$x + $direction * $step}]
      if {$x < [$core xMin] || $x > [$core xMax] - round(1.0 * $dbu)} break
      set buffer [odb::dbInst_create $block $trunk_master "scan_clock_trunk_${side}_$index"]
      set next [odb::dbNet_create $block "scan_clock_trunk_${side}_${index}_output"]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation $x $trunk_y
      $buffer setPlacementStatus PLACED
      lappend nodes [list $x $next]
      set net $next
      incr index
    }
  }

  # TAPS
  foreach mux $muxes {
    set name [$mux getName]
    if {[string match u_core_* $name] || [string match u_mgmt_* $name]} {
      [$mux findITerm B1] connect $root
      continue
    }
    lassign [$mux getLocation] mux_x
    set nearest ""
    foreach node $nodes {
      set distance [expr {abs([lindex $node 0] - $mux_x)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [lindex $node 1]
        set best $distance
      }
    }
    [$mux findITerm B1] connect $nearest
  }
  puts [format "scan clock tree: %d repair buffers removed, %d trunk buffers, %d taps" \
    [llength $removed] [expr {[llength $nodes] - 1}] [llength $muxes]]
}

# SCAN CLOCK BALANCE
# In shift mode scan_clk drives every tree through its multiplexer. The lane
# and management trees are short beside the core tree, so their registers
# would launch too early for hold on the functional crossings into the core
# and at the ports. Each of their taps gets a chain of buffers ahead of the
# multiplexer's scan input until its registers are clocked, at the slow
# corner, as late on average as the core registers that they cross to: those
# of the lane's read side in its slice, and the request synchronizer for the
# management tree. The functional roots stay as short as their trees allow.
# Arrivals behind a multiplexer are the scan input's arrival from a clock on
# the scan_clk port plus the tree's own latency from the multiplexer's
# output, in functional mode. Repair would buffer and size the tree anew, as
# an ordinary net, and undo the balance, so its cells and nets are kept as
# they are.
proc register_clock_pins {block prefix} {
  set pins {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name]
        && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  if {[llength $pins] == 0} {
    error "scan clock balance: no registers under $prefix"
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The mean shift-mode arrival of the given registers behind a multiplexer.
proc shift_arrival {mux pins} {
  set scan [get_property [get_pins "$mux/B1"] arrival_max_rise]
  set root [get_property [get_pins "$mux/Y"] arrival_max_rise]
  return [expr {$scan + [mean_arrival $pins] - $root}]
}

proc scan_clock_domains {block} {
  set domains {}
  for {set lane 0} {$lane < 20} {incr lane} {
    lappend domains "g_lane_clock\\\[$lane\\\].u_clock_mux.u_select" \
      [register_clock_pins $block "g_lane\[$lane\].u_lane_rx."] \
      [register_clock_pins $block "g_lane\[$lane\].u_eb_read."]
  }
  lappend domains u_mgmt_clock_mux.u_select [register_clock_pins $block u_mgmt_bridge.mgmt_] \
    [register_clock_pins $block u_mgmt_bridge.u_request_sync.]
  return $domains
}

proc balance_scan_clock {block prefix parasitics} {
  create_clock -name scan_clk_balance -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk_balance]
  estimate_parasitics -$parasitics
  set core_mux u_core_clock_mux.u_select
  set index 0
  set added 0
  set spread {}
  foreach {mux pins targets} [scan_clock_domains $block] {
    set target [shift_arrival $core_mux $targets]
    set inst [$block findInst $mux]
    set count 0
    while {$target - [shift_arrival $mux $pins] > 10.0} {
      delay_chain_step $block [list [$inst findITerm B1]] "${prefix}_${index}_$count" [$inst getLocation] $parasitics \
        CLOCK BUFx2_ASAP7_75t_L
      incr count
    }
    set arrival [shift_arrival $mux $pins]
    lappend spread [expr {$arrival - $target}]
    puts [format "scan clock balance: %s %d buffers, scan input at %.1f ps, registers at %.1f against %.1f ps" \
      $mux $count [get_property [get_pins "$mux/B1"] arrival_max_rise] $arrival $target]
    incr added $count
    incr index
  }
  set scan_inputs [lmap inst [$block getInsts] { expr {[string match *clock_mux.u_select [$inst getName]] ? [get_property [get_pins "[$inst getName]/B1"] arrival_max_rise] : [continue]} }]
  delete_clock [get_clocks scan_clk_balance]

  set nets [list [[$block findBTerm scan_clk] getNet]]
  set kept 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      incr kept
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  puts [format "scan clock balance: scan inputs from %.1f to %.1f ps, registers from %+.1f to %+.1f ps of their targets, %d buffers added, %d cells kept from repair" \
    [tcl::mathfunc::min {*}$scan_inputs] [tcl::mathfunc::max {*}$scan_inputs] \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $added $kept]
}
