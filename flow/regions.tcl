set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_span {block names} {
  set low ""
  set high ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$low eq "" || $x < $low} { set low $x }
      if {$high eq "" || $x > $high} { set high $x }
    }
  }
  return [list $low $high]
}

# Instance names are those of the flat netlist, with escaped brackets.
proc members {block prefixes} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc make_region {block name box insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [llength $insts]
}

# The netlist is flat, so the logic between a slice's registers has no module
# name and would be placed outside the slice. A cell without a name of its own
# joins a slice when none of its nets reaches a named cell outside the slice or
# another region, and at least as many of its nets reach the slice as reach
# only other cells without a name. This repeats until no cell joins.
proc absorb_logic {block owner} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![dict exists $owner $inst] && [regexp {^_\d+_$} [$inst getName]]} {
      lappend candidates $inst
    }
  }
  set joined 1
  while {$joined > 0} {
    set joined 0
    set rest {}
    foreach inst $candidates {
      set group ""
      set owned 0
      set open 0
      set foreign 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [$net getITerms]
        if {[llength $others] > 32} continue
        set reaches ""
        foreach other $others {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $owner $neighbour]} {
            set name [dict get $owner $neighbour]
            if {($group ne "" && $name ne $group) || ($reaches ne "" && $reaches ne $name)} {
              set foreign 1
            }
            set group $name
            set reaches $name
          } elseif {![regexp {^_\d+_$} [$neighbour getName]]} {
            set foreign 1
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          set foreign 1
        }
        if {$reaches ne ""} {
          incr owned
        } else {
          incr open
        }
      }
      if {!$foreign && $owned > 0 && $owned >= $open} {
        dict set owner $inst $group
        incr joined
      } else {
        lappend rest $inst
      }
    }
    set candidates $rest
  }
  return $owner
}

# LANE SLICES
# Each lane's receive and read sides, its synchronizers, clock select, reset
# synchronizer and PHY write register sit in a region above its own pins. The
# regions tile the pin field, each reaching halfway to its neighbours' pins.
# A slice holds the lane's registers and the unnamed logic between them, and
# is as deep as these need at the fill below, in whole rows: the check lanes,
# with half the pins, get narrow and deep slices. Slices of registers alone,
# 30 um deep, were half empty, while their logic was packed against their top
# edge and its routes overflowed there.
set slice_fill 0.45
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans {}
for {set lane 0} {$lane < 20} {incr lane} {
  set names [list "lane_clk\[$lane\]" "phy_rd_valid\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names "phy_rd_data\[$bit\]" "phy_wr_data\[$bit\]"
  }
  lappend spans [pin_span $block $names]
}
set edges {}
set owner {}
for {set lane 0} {$lane < 20} {incr lane} {
  lassign [lindex $spans $lane] low high
  set west [expr {$lane % 10 == 0 ? $low - ($high - $low) / 20 : ($low + [lindex $spans $lane-1 1]) / 2}]
  set east [expr {$lane % 10 == 9 ? $high + ($high - $low) / 20 : ($high + [lindex $spans $lane+1 0]) / 2}]
  lappend edges [list [expr {round($west)}] [expr {round($east)}]]
  set subchannel [expr {$lane / 10}]
  set write_bit [expr {32 * ($lane % 10)}]
  set prefixes [list "g_lane\[$lane\]." "g_lane_reset\[$lane\]." "g_lane_clock\[$lane\]."]
  for {set bit $write_bit} {$bit < $write_bit + 32} {incr bit} {
    lappend prefixes "g_subchannel\[$subchannel\].u_write_path.phy_data\[$bit\]\$"
  }
  foreach inst [members $block $prefixes] {
    dict set owner $inst lane_$lane
  }
}
set owner [absorb_logic $block $owner]
set slices {}
dict for {inst name} $owner {
  dict lappend slices $name $inst
}

for {set lane 0} {$lane < 20} {incr lane} {
  lassign [lindex $edges $lane] west east
  set insts [dict get $slices lane_$lane]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set depth [expr {int(ceil($area / $slice_fill / ($east - $west) / $row_height)) * $row_height}]
  set count [make_region $block lane_$lane [list $west [$core yMin] $east [expr {[$core yMin] + $depth}]] $insts]
  puts [format "regions: lane %d holds %d cells over %.1f by %.1f um" $lane $count \
    [expr {($east - $west) / double($dbu)}] [expr {$depth / double($dbu)}]]
}

# TRACKER
# The tracker's entries and comparators fill the centre between the two
# subchannels' lane slices, beside the command port registers; its line
# buffers stay with the SRAM row. Like a slice, the region takes in the
# unnamed logic between its registers and is as deep as it needs.
set tracker_fill 0.5
set west [lindex $edges 9 1]
set east [lindex $edges 10 0]
set owner {}
foreach inst [members $block {u_tracker. g_subchannel[0].u_cmd_queue.in_ g_subchannel[1].u_cmd_queue.in_}] {
  if {![string match *u_line_buffer* [$inst getName]]} {
    dict set owner $inst tracker
  }
}
set tracker [dict keys [absorb_logic $block $owner]]
set area 0.0
foreach inst $tracker {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set depth [expr {int(ceil($area / $tracker_fill / ($east - $west) / $row_height)) * $row_height}]
set count [make_region $block tracker [list $west [$core yMin] $east [expr {[$core yMin] + $depth}]] $tracker]
puts [format "regions: tracker holds %d cells over %.1f by %.1f um" $count \
  [expr {($east - $west) / double($dbu)}] [expr {$depth / double($dbu)}]]
