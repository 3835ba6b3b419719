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

# LANE SLICES
# Each lane's receive and read sides, its synchronizers, clock select, reset
# synchronizer and PHY write register sit in a region above its own pins. The
# regions tile the pin field, each reaching halfway to its neighbours' pins.
set depth [expr {round(30.0 * $dbu)}]
set spans {}
for {set lane 0} {$lane < 20} {incr lane} {
  set names [list "lane_clk\[$lane\]" "phy_rd_valid\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names "phy_rd_data\[$bit\]" "phy_wr_data\[$bit\]"
  }
  lappend spans [pin_span $block $names]
}
set edges {}
for {set lane 0} {$lane < 20} {incr lane} {
  lassign [lindex $spans $lane] low high
  set west [expr {$lane % 10 == 0 ? $low - ($high - $low) / 20 : ($low + [lindex $spans $lane-1 1]) / 2}]
  set east [expr {$lane % 10 == 9 ? $high + ($high - $low) / 20 : ($high + [lindex $spans $lane+1 0]) / 2}]
  set west [expr {round($west)}]
  set east [expr {round($east)}]
  lappend edges [list $west $east]
  set subchannel [expr {$lane / 10}]
  set write_bit [expr {32 * ($lane % 10)}]
  set prefixes [list "g_lane\[$lane\]." "g_lane_reset\[$lane\]." "g_lane_clock\[$lane\]."]
  for {set bit $write_bit} {$bit < $write_bit + 32} {incr bit} {
    lappend prefixes "g_subchannel\[$subchannel\].u_write_path.phy_data\[$bit\]\$"
  }
  set count [make_region $block lane_$lane [list $west [$core yMin] $east [expr {[$core yMin] + $depth}]] \
    [members $block $prefixes]]
  puts "regions: lane $lane holds $count cells over [format %.1f [expr {($east - $west) / double($dbu)}]] um"
}

# TRACKER
# The tracker's entries and comparators fill the centre between the two
# subchannels' lane slices, beside the command port registers; its line
# buffers stay with the SRAM row.
set west [lindex $edges 9 1]
set east [lindex $edges 10 0]
set tracker [lmap inst [members $block {u_tracker. g_subchannel[0].u_cmd_queue.in_ g_subchannel[1].u_cmd_queue.in_}] {
  expr {[string match *u_line_buffer* [$inst getName]] ? [continue] : $inst}
}]
set count [make_region $block tracker [list $west [$core yMin] $east [expr {[$core yMin] + round(40.0 * $dbu)}]] $tracker]
puts "regions: tracker holds $count cells over [format %.1f [expr {($east - $west) / double($dbu)}]] um"
