# SCAN CHAIN ORDER
# The chains were stitched by location before the clock trees existed, so a
# flip-flop's scan input was often clocked later than its predecessor, or
# from a leaf whose path split from its own near the root, and hold repair
# padded those links in both modes. Once the trees are built, each segment of
# a chain between lockup latches is stitched again, with the same
# flip-flops, leaf net by leaf net, from the leaf with the latest mean clock
# arrival to the earliest, and by location within a leaf. The chains keep
# their lengths, their domain order and their lockup latches.
proc scan_order_next {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master])
          || ($pin eq "D" && [string match scan_lockup_* $name])
          || ($pin eq "A" && [string match scan_port_gate_* $name])} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan order: [$net getName] leads to [llength $found] chain elements"
  }
  return [lindex $found 0]
}

proc scan_order_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# Links whose scan input is clocked more than 2 ps after its predecessor.
proc scan_order_late_links {flops} {
  set count 0
  set previous ""
  foreach flop $flops {
    set arrival [scan_order_arrival $flop]
    if {$previous ne "" && $arrival > $previous + 2.0} {
      incr count
    }
    set previous $arrival
  }
  return $count
}

proc scan_order_length {flops} {
  set length 0
  set previous ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $length
}

proc scan_order_chains {block} {
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set late_before 0
  set late_after 0
  set length_before 0
  set length_after 0
  set segments 0
  set orphans {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port_buffer [$block findInst "scan_port_buffer_${chain}_input"]
    set source [[$port_buffer findITerm Y] getNet]

    # SEGMENTS
    # Each is its source net, its flip-flops and the pin that takes its last output.
    set chain_segments {}
    set flops {}
    set net $source
    while {1} {
      set iterm [scan_order_next $net]
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        continue
      }
      lappend chain_segments [list $source $flops $iterm]
      if {[string match scan_port_gate_* $name]} break
      set source [[$inst findITerm Q] getNet]
      set net $source
      set flops {}
    }

    # STITCH
    foreach segment $chain_segments {
      lassign $segment source flops sink
      incr segments
      incr late_before [scan_order_late_links $flops]
      incr length_before [scan_order_length $flops]
      set leaves {}
      foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
      }
      set ranked {}
      dict for {leaf members} $leaves {
        set sum 0.0
        foreach flop $members {
          set sum [expr {$sum + [scan_order_arrival $flop]}]
        }
        lappend ranked [list $leaf [expr {$sum / [llength $members]}]]
      }
      set ordered {}
      foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]] {
        set members {}
        foreach flop [dict get $leaves [lindex $entry 0]] {
          lassign [$flop getLocation] x y
          lappend members [list $flop $x $y]
        }
        foreach member [lsort -integer -index 2 [lsort -integer -index 1 $members]] {
          lappend ordered [lindex $member 0]
        }
      }
      incr late_after [scan_order_late_links $ordered]
      incr length_after [scan_order_length $ordered]

      foreach flop $flops {
        set iterm [$flop findITerm SI]
        lappend orphans [[$iterm getNet] getName]
        $iterm disconnect
      }
      # The scan output gates are kept from repair, and opened for the edit alone.
      set gate [$sink getInst]
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      lappend orphans [[$sink getNet] getName]
      $sink disconnect
      set net $source
      foreach flop $ordered {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
      }
      $sink connect $net
      $gate setDoNotTouch $kept
    }
  }

  # Buffers left with no load behind the old links are removed.
  set removed 0
  while {[llength $orphans] > 0} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] > 0} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1 || ![regexp {^(BUF|INV)} [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
    set inst [[lindex $drivers 0] getInst]
    lappend orphans [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts [format "scan order: %d segments stitched again, late links %d before and %d after, %.0f um of links before and %.0f um after, %d buffers removed" \
    $segments $late_before $late_after [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $removed]
}
