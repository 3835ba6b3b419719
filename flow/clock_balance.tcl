# DELAY CHAINS
# Puts one more buffer of a chain ahead of the given loads, beside the cell
# that drives them, and keeps it from repair. A net kept from repair is
# opened for the edit alone. Cells and nets need names of their own, since a
# netlist cannot give one name to both. The parasitics are estimated
# again in the way of the stage (placement or global_routing).
proc delay_chain_step {block loads name location parasitics {type CLOCK}} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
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

# SCAN CLOCK BALANCE
# scan_clk reaches the multiplexers' scan inputs from its pin over wires of
# very different length, 175 to 400 ps at the slow corner. Each scan input
# gets a chain of buffers until scan_clk arrives there within 10 ps of the
# latest one, so that the balanced trees stay balanced in shift mode. A clock
# on the scan_clk port, for this alone, gives the arrivals. Repair would
# buffer and size that way anew, as an ordinary net, and undo the balance, so
# its cells and nets are kept as they are.
proc balance_scan_clock {block prefix parasitics} {
  create_clock -name scan_clk_balance -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk_balance]
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match *clock_mux.u_select [$inst getName]]} {
      lappend muxes $inst
    }
  }
  set latest 0.0
  set earliest ""
  foreach mux $muxes {
    set arrival [get_property [get_pins [$mux getName]/B1] arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
  }
  set index 0
  set added 0
  foreach mux $muxes {
    set pin [get_pins [$mux getName]/B1]
    set count 0
    while {$latest - [get_property $pin arrival_max_rise] > 10.0} {
      delay_chain_step $block [list [$mux findITerm B1]] "${prefix}_${index}_$count" [$mux getLocation] $parasitics
      incr count
    }
    incr added $count
    incr index
  }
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
  puts [format "clock tree: scan_clk arrived at %d multiplexers from %.1f to %.1f ps, %d buffers added, %d cells kept from repair" \
    [llength $muxes] $earliest $latest $added $kept]
}
