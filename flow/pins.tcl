set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]

proc bits {bus low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# SPINE ORDER
# A lane slice holds its clock, its PHY read and write bits and, for a data
# device, that device's 32 bits of both front-end data buses. Each subchannel's
# control pins stand between its slices and the centre, subchannel 1 mirrored.
proc lane_slice {lane} {
  set subchannel [expr {$lane / 10}]
  set device [expr {$lane % 10}]
  set names [list "lane_clk\[$lane\]"]
  lappend names {*}[bits phy_rd_data [expr {32 * $lane}] 32] "phy_rd_valid\[$lane\]"
  lappend names {*}[bits phy_wr_data [expr {32 * $lane}] 32]
  if {$device < 8} {
    set low [expr {256 * $subchannel + 32 * $device}]
    lappend names {*}[bits fe_rd_data $low 32] {*}[bits fe_wr_data $low 32]
  }
  return $names
}

proc subchannel_control {s} {
  set names [list "phy_wr_en\[$s\]" "fe_rd_valid\[$s\]"]
  lappend names {*}[bits fe_rd_tag [expr {8 * $s}] 8] {*}[bits fe_rd_status [expr {2 * $s}] 2]
  lappend names "fe_wr_valid\[$s\]" "fe_wr_ready\[$s\]"
  lappend names "fe_cmd_valid\[$s\]" {*}[bits fe_cmd_op [expr {3 * $s}] 3]
  lappend names {*}[bits fe_cmd_addr [expr {32 * $s}] 32] {*}[bits fe_cmd_tag [expr {8 * $s}] 8]
  lappend names "fe_cmd_credit\[$s\]"
  lappend names "fe_req_valid\[$s\]" {*}[bits fe_req_op [expr {3 * $s}] 3]
  lappend names {*}[bits fe_req_addr [expr {32 * $s}] 32] {*}[bits fe_req_id [expr {6 * $s}] 6]
  lappend names "fe_req_credit\[$s\]"
  return $names
}

set west {}
for {set lane 0} {$lane < 10} {incr lane} {
  lappend west {*}[lane_slice $lane]
}
lappend west {*}[subchannel_control 0]
lappend west {*}[bits scan_in 0 12] {*}[bits scan_out 0 12]
lappend west mgmt_clk mgmt_req mgmt_we {*}[bits mgmt_addr 0 16] {*}[bits mgmt_wdata 0 32]
lappend west mgmt_ack mgmt_err {*}[bits mgmt_rdata 0 32] mgmt_irq mgmt_rst_n lane_rst_n

set east [list core_rst_n fe_ready scan_clk scan_mode scan_en]
lappend east {*}[bits scan_in 12 12] {*}[bits scan_out 12 12]
lappend east {*}[lreverse [subchannel_control 1]]
for {set lane 10} {$lane < 20} {incr lane} {
  lappend east {*}[lane_slice $lane]
}

set placed [concat $west [list core_clk] $east]
set ports [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $placed] ne [lsort $ports]} {
  set missing [lmap name $ports { if {$name in $placed} continue; set name }]
  set extra [lmap name $placed { if {$name in $ports} continue; set name }]
  error "pins: spine order and ports differ; not placed: [lrange $missing 0 9], unknown: [lrange $extra 0 9]"
}

# TRACKS
# Pins stand on free M5 tracks, clear of the M5 supply stripes above them.
set layer [[ord::get_db_tech] findLayer M5]
set pitch 0.048
set offset 0.012
set clearance 0.072
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend blocked [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box xMax] / double($dbu) + $clearance}]]
      }
    }
  }
}
set blocked [lsort -real -index 0 -unique $blocked]

# The search runs one way only, so that a stripe never swaps two neighbours,
# and keeps one empty track between pins.
proc free_track {x direction last pitch offset blocked} {
  set track [expr {round(($x - $offset) / $pitch)}]
  if {$last ne "" && ($track - $last) * $direction < 2} {
    set track [expr {$last + 2 * $direction}]
  }
  while 1 {
    set position [expr {$offset + $track * $pitch}]
    set clear 1
    foreach span $blocked {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { return $track }
    incr track $direction
  }
}

# PLACEMENT
# core_clk stands at the middle of the south edge; each half is spread evenly
# between it and a corner margin.
set margin 4.0
set middle [expr {$die_ux / 2}]
set core_clk_track [free_track $middle 1 "" $pitch $offset $blocked]
set taken [dict create $core_clk_track core_clk]
foreach {names from to direction} [list $west $margin $middle 1 [lreverse $east] [expr {$die_ux - $margin}] $middle -1] {
  set step [expr {($to - $from) / ([llength $names] + 0.5)}]
  set index 0
  set last ""
  foreach name $names {
    set last [free_track [expr {$from + ($index + 0.5) * $step}] $direction $last $pitch $offset $blocked]
    dict set taken $last $name
    incr index
  }
  if {($core_clk_track - $last) * $direction < 2} {
    error "pins: the [expr {$direction > 0 ? "west" : "east"}] half runs into core_clk"
  }
}
dict for {track name} $taken {
  place_pin -pin_name $name -layer M5 -location [list [expr {$offset + $track * $pitch}] 0] -force_to_die_boundary
}
