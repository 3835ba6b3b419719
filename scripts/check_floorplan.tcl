set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_floorplan: FAIL $text"
}

# SETTINGS
set settings {}
set file [open $::env(FLOW_CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDED} {
  if {![dict exists $settings $name]} {
    error "check_floorplan: the flow settings lack $name"
  }
}

# DESIGN
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[info exists ::env(FLOW_EDIT)]} {
  source $::env(FLOW_EDIT)
}
proc um {value} { expr {$value / double($::dbu)} }

# OUTLINE AND UTILIZATION
# Standard cells, taps and SRAMs over the core, at 52% from the floorplan's sizing.
lassign [dict get $settings DIE_AREA] x0 y0 x1 y1
set aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
if {$aspect < 2.9 || $aspect > 3.1} {
  fail "die aspect [format %.2f $aspect], not 3:1 with the long edge south"
}
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts "check_floorplan: utilization [format %.1f $utilization]% of [format %.0f $core_area] um2"
if {abs($utilization - 52.0) > 2.0} {
  fail "utilization [format %.1f $utilization]%, not 52% within 2 points"
}

# SRAM ROW
# All ten on the north edge, each pin edge facing the pin edge of the next
# SRAM in that direction.
if {[llength $macros] != 10} {
  fail "[llength $macros] SRAMs, not 10"
}
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$core yMax] - [$box yMax] > round(0.05 * $dbu)} {
    fail "SRAM [$inst getName] is [format %.3f [um [expr {[$core yMax] - [$box yMax]}]]] um below the north edge"
  }
  if {$orient ni {R0 MY}} {
    fail "SRAM [$inst getName] is turned $orient, not R0 or MY"
  }
  lappend row [list [$box xMin] [$box xMax] [expr {$orient eq "MY" ? 1 : -1}] [$inst getName]]
}
set row [lsort -integer -index 0 $row]
for {set index 0} {$index < [llength $row]} {incr index} {
  lassign [lindex $row $index] low high facing name
  set partner [expr {$index + $facing}]
  if {$partner < 0 || $partner >= [llength $row] || [lindex $row $partner 2] != -$facing} {
    fail "SRAM $name faces no mirrored partner across its channel"
  }
}

# KEEP-OUTS
# Every SRAM has a hard blockage at least 1 um around it, and no cell stands in it.
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    set margin [expr {round(1.0 * $dbu)}]
    if {[$area xMin] <= max([$core xMin], [$box xMin] - $margin) && [$area xMax] >= min([$core xMax], [$box xMax] + $margin)
        && [$area yMin] <= [$box yMin] - $margin && [$area yMax] >= [$box yMax]} {
      set covered 1
      lappend halos [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
  }
  if {!$covered} {
    fail "SRAM [$inst getName] has no keep-out of 1 um"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    if {$x > $hx0 && $x < $hx1 && $y > $hy0 && $y < $hy1} {
      incr intruders
      if {$intruders <= 3} {
        fail "cell [$inst getName] stands in an SRAM keep-out"
      }
      break
    }
  }
}

# PINS
# Every signal pin is on M5 at the south edge, in the spine's order: lane 0
# westmost, each lane slice led by its clock, each subchannel's control pins
# between its slices and core_clk, which stands mid edge.
set place {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] != [$die yMin] || $layer ne "M5"} {
    fail "port $name is not on M5 at the south edge"
  }
  dict set place $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc at {name} {
  if {![dict exists $::place $name]} {
    fail "port $name is missing"
    return 0
  }
  dict get $::place $name
}
proc ordered {names what} {
  set previous ""
  foreach name $names {
    set x [at $name]
    if {$previous ne "" && $x <= $previous} {
      fail "$what out of order at $name"
      return
    }
    set previous $x
  }
}
proc bus {name low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set slices {}
for {set lane 0} {$lane < 20} {incr lane} {
  set device [expr {$lane % 10}]
  set slice [list "lane_clk\[$lane\]" {*}[bus phy_rd_data [expr {32 * $lane}] 32] "phy_rd_valid\[$lane\]" {*}[bus phy_wr_data [expr {32 * $lane}] 32]]
  if {$device < 8} {
    set low [expr {256 * ($lane / 10) + 32 * $device}]
    lappend slice {*}[bus fe_rd_data $low 32] {*}[bus fe_wr_data $low 32]
  }
  ordered $slice "lane $lane slice"
  set xs [lmap name $slice { at $name }]
  lappend slices [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
for {set lane 1} {$lane < 20} {incr lane} {
  if {[lindex $slices $lane 0] <= [lindex $slices $lane-1 1]} {
    fail "lane $lane does not lie east of lane [expr {$lane - 1}]"
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set core_clk [at core_clk]
if {abs($core_clk - $middle) > round(2.0 * $dbu)} {
  fail "core_clk stands [format %.1f [um [expr {$core_clk - $middle}]]] um from the middle of the south edge"
}
foreach s {0 1} {
  set control [list "phy_wr_en\[$s\]" "fe_rd_valid\[$s\]" "fe_wr_valid\[$s\]" "fe_wr_ready\[$s\]" "fe_cmd_valid\[$s\]" "fe_cmd_credit\[$s\]" "fe_req_valid\[$s\]" "fe_req_credit\[$s\]"]
  lappend control {*}[bus fe_rd_tag [expr {8 * $s}] 8] {*}[bus fe_rd_status [expr {2 * $s}] 2] {*}[bus fe_cmd_op [expr {3 * $s}] 3]
  lappend control {*}[bus fe_cmd_addr [expr {32 * $s}] 32] {*}[bus fe_cmd_tag [expr {8 * $s}] 8] {*}[bus fe_req_op [expr {3 * $s}] 3]
  lappend control {*}[bus fe_req_addr [expr {32 * $s}] 32] {*}[bus fe_req_id [expr {6 * $s}] 6]
  set west [expr {$s == 0 ? [lindex $slices 9 1] : $core_clk}]
  set east [expr {$s == 0 ? $core_clk : [lindex $slices 10 0]}]
  foreach name $control {
    if {[at $name] <= $west || [at $name] >= $east} {
      fail "control pin $name of subchannel $s is outside its place in the spine"
    }
  }
}
foreach name [dict keys $place] {
  if {[regexp {^(mgmt_|scan_|core_rst_n|lane_rst_n|fe_ready)} $name]} {
    if {[at $name] <= [lindex $slices 9 1] || [at $name] >= [lindex $slices 10 0]} {
      fail "centre pin $name is outside the centre of the spine"
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k], with a lockup latch on the
# launching clock wherever the clock domain changes, and no synchronizer
# flip-flop in it. The chains are balanced within 5%.
proc domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}
# The next chain element and the ports that a scan net reaches, through the
# buffers that repair put on it and the scan output's gate.
proc next_in_chain {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend found $inst
      } elseif {[string match BUF* $master] || ($pin eq "A" && [string match AND2* $master])} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $ports]
}
set count [dict get $settings SCAN_CHAINS]
set lengths {}
set stitched {}
for {set chain 0} {$chain < $count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set previous ""
  set latch ""
  while 1 {
    lassign [next_in_chain $net] next ports
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fail "chain $chain forks after $length flip-flops"
      break
    }
    set inst [lindex $next 0]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $stitched [$inst getName]]} {
      fail "chain $chain runs through [$inst getName] a second time"
      break
    }
    dict set stitched [$inst getName] $chain
    foreach pattern [dict get $settings SCAN_EXCLUDED] {
      if {[string match $pattern [$inst getName]]} {
        fail "chain $chain holds the synchronizer flip-flop [$inst getName]"
      }
    }
    if {$previous ne "" && [domain $previous] ne [domain $inst]} {
      if {$latch eq "" || [[$latch findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        fail "chain $chain changes clock domain at [$inst getName] without a lockup latch on the launching clock"
      }
    }
    set latch ""
    set previous $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $ports} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {[dict size $stitched] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $stitched]}] scan flip-flops are in no chain"
}
if {[llength $lengths] == $count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "check_floorplan: $count chains of $shortest to $longest flip-flops"
  if {$longest - $shortest > 0.05 * $longest} {
    fail "chains of $shortest to $longest flip-flops differ by more than 5%"
  }
}

# SPARE CELLS
# Each spare cell (spare_*) is out of the chains, every data input of it is
# tied low by its cluster's tie cell, each spare flip-flop's clock is on the
# core clock's net, and each cluster is whole. The DEF does not carry
# dont_touch, so that is not read.
set spares 0
set spare_ties 0
set core_clock [[[$block findInst u_core_clock_mux.u_select] findITerm Y] getNet]
set core_clock [expr {$core_clock eq "NULL" ? "" : [$core_clock getName]}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spares
  if {[string match TIELO* [[$inst getMaster] getName]]} { incr spare_ties }
  if {[dict exists $stitched [$inst getName]]} { fail "spare cell [$inst getName] is in a scan chain" }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {[$mterm getSigType] eq "CLOCK"} {
      if {$net eq "NULL" || [$net getName] ne $core_clock} {
        fail "spare cell [$inst getName] clock [$mterm getName] is not on the core clock's net"
      }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
    }
    if {!$tied} { fail "spare cell [$inst getName] input [$mterm getName] is not tied low" }
  }
}
puts "check_floorplan: $spares spare cells in $spare_ties clusters"
if {$spares == 0 || $spares != 20 * $spare_ties} {
  fail "$spares spare cells in $spare_ties clusters, not 20 a cluster"
}

# ROUTING LAYERS
# Signals and supplies use M1 to M7 only, with the supply pins on M7.
set levels {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer [dict get $settings $name]]
  if {$layer eq "NULL"} {
    fail "$name names no layer"
    continue
  }
  dict set levels $name [$layer getRoutingLevel]
}
set top [[$tech findLayer M7] getRoutingLevel]
if {[dict size $levels] == 2 && ([dict get $levels MIN_ROUTING_LAYER] < 1 || [dict get $levels MAX_ROUTING_LAYER] != $top)} {
  fail "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not within M1 to M7 up to M7"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        fail "supply pin of [$bterm getName] on [[$box getTechLayer] getName], not M7"
      }
    }
  }
}

# RESULT
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: passed"
