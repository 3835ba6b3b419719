set ::scan_twins {
  DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  return [$bterm getNet]
}

proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    # Reset synchronizers keep their flip-flops with an asynchronous clear,
    # which have no scan twin in the kit.
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(\w+)$} $master -> kind vt]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDED) {
      if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
      incr kept
      continue
    }

    # Replace the cell in place: same name, same nets, scan enable added.
    set twin [$db findMaster "[dict get $::scan_twins $kind]_ASAP7_75t_$vt"]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    $scan setLocation $x $y
    if {$status ne "NONE"} {
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped for scan flip-flops, $kept synchronizer flip-flops left out"
}

# The clock domain of a flip-flop is the net above its clock gates, which is
# the output of the domain's clock multiplexer.
proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [$net getName]
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc scan_stitch_chains {count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

  # FLIP-FLOPS BY DOMAIN
  set flops {}
  set sizes {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [scan_domain $inst]
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain $x $y]
    dict incr sizes $domain
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
  puts "scan: [llength $flops] scan flip-flops in [dict size $sizes] clock domains, main domain $main"

  # CHAINS
  # The die is cut into as many strips as chains, each with an equal share of
  # the flip-flops. A chain starts and ends in the main domain, so that the scan
  # ports time against one clock, and visits every other domain of its strip once.
  set flops [lsort -integer -index 2 [lsort -integer -index 3 $flops]]
  set total [llength $flops]
  set lockups 0
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lsort -integer -index 3 [lrange $flops $first $last]]
    set home {}
    set visits {}
    foreach flop $strip {
      if {[lindex $flop 1] eq $main} {
        lappend home $flop
      } else {
        dict lappend visits [lindex $flop 1] $flop
      }
    }
    if {[llength $home] < 2} {
      error "scan: chain $chain has fewer than two flip-flops of the main domain"
    }
    set half [expr {[llength $home] / 2}]
    set order [lrange $home 0 [expr {$half - 1}]]
    foreach domain [lsort [dict keys $visits]] {
      lappend order {*}[dict get $visits $domain]
    }
    lappend order {*}[lrange $home $half end]

    # Stitch, with a lockup latch on the launching clock wherever the domain changes.
    set source [scan_port_net "scan_in\[$chain\]"]
    set previous ""
    set link 0
    foreach flop $order {
      lassign $flop inst domain x y
      if {$previous ne "" && [lindex $previous 1] ne $domain} {
        set launch [lindex $previous 0]
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$link"]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set source [scan_net $block "scan_chain_${chain}_$link"]
        [$latch findITerm Q] connect $source
        lassign [$launch getLocation] lx ly
        $latch setLocation $lx $ly
        $latch setPlacementStatus PLACED
        incr lockups
        incr link
      }
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [scan_net $block "scan_chain_${chain}_$link"]
        incr link
      }
      set source [$output getNet]
      set previous $flop
    }

    # The RTL ties each scan output low; the port moves to the chain's last output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $source
    scan_remove_ties $tied
    lappend lengths [llength $order]
  }
  puts "scan: $count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops, $lockups lockup latches"
}

# Removes the buffers and tie cells that only fed a disconnected scan output.
proc scan_remove_ties {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] > 0} return
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    odb::dbNet_destroy $net
    set net "NULL"
    foreach driver $drivers {
      set inst [$driver getInst]
      set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set upstream [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
      odb::dbInst_destroy $inst
      set net $upstream
    }
  }
}

# Port buffering ran before the chains reached the scan ports, so each scan
# port gets its own buffer here, beside its pin, which repair must keep. Each
# scan output passes an AND gate with scan_mode ahead of its buffer: the RTL
# ties the scan outputs low, and in functional mode they stay low after scan
# insertion.
proc scan_buffer_ports {count} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set mode [[$block findBTerm scan_mode] getNet]
  set buffered 0
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach {port direction} [list "scan_in\[$chain\]" input "scan_out\[$chain\]" output] {
      set bterm [$block findBTerm $port]
      set outer [$bterm getNet]
      set inner [odb::dbNet_create $block "${port}_buffered"]
      if {$direction eq "input"} {
        set cell [odb::dbInst_create $block $buffer_master "scan_port_buffer_${chain}_$direction"]
        foreach iterm [$outer getITerms] {
          $iterm disconnect
          $iterm connect $inner
        }
        [$cell findITerm A] connect $outer
        [$cell findITerm Y] connect $inner
      } else {
        set gate [odb::dbInst_create $block $gate_master "scan_port_gate_$chain"]
        set gated [odb::dbNet_create $block "${port}_gated"]
        set cell [odb::dbInst_create $block $buffer_master "scan_port_buffer_${chain}_$direction"]
        $bterm disconnect
        $bterm connect $inner
        [$gate findITerm A] connect $outer
        [$gate findITerm B] connect $mode
        [$gate findITerm Y] connect $gated
        [$cell findITerm A] connect $gated
        [$cell findITerm Y] connect $inner
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $gate setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + 1080}]
        $gate setPlacementStatus PLACED
        $gate setDoNotTouch 1
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      $cell setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + 1080}]
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      incr buffered
    }
  }
  puts "scan: $buffered scan ports buffered, the outputs behind a gate with scan_mode"
}

# Port buffering passes over inputs under case analysis, so scan_en and
# scan_mode, which the constraints hold, get a buffer beside their pins here
# that takes every load of the port; repair builds their trees behind it.
proc scan_buffer_controls {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  foreach port {scan_en scan_mode} {
    set bterm [$block findBTerm $port]
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block "${port}_buffered"]
    set cell [odb::dbInst_create $block $buffer_master "scan_port_buffer_$port"]
    set loads 0
    # The scan outputs' gates are dont_touch, so they are released while
    # their scan_mode pin moves.
    foreach iterm [$outer getITerms] {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $load setDoNotTouch $kept
      incr loads
    }
    [$cell findITerm A] connect $outer
    [$cell findITerm Y] connect $inner
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    puts "scan: $port buffered beside its pin in front of $loads loads"
  }
}
