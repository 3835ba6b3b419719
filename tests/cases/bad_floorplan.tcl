set block [ord::get_db_block]

# Lane 3's clock pin trades places with lane 4's.
set first [lindex [[$block findBTerm {lane_clk[3]}] getBPins] 0]
set second [lindex [[$block findBTerm {lane_clk[4]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {pin box delta} [list $first $first_box $shift $second $second_box [expr {-$shift}]] {
  set layer [$box getTechLayer]
  set rect [list [expr {[$box xMin] + $delta}] [$box yMin] [expr {[$box xMax] + $delta}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer {*}$rect
}

# The westmost SRAM is turned back to R0, so its pins face the core's edge.
set westmost ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($westmost eq "" || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin])} {
    set westmost $inst
  }
}
$westmost setPlacementStatus PLACED
$westmost setOrient R0
$westmost setPlacementStatus FIRM

# A cell of the lane slices is moved under the keep-out of the map SRAM.
set map ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { set map $inst; break }
}
set cell [$block findInst {g_lane\[0\].u_lane_rx.overflow$_DFF_P_}]
$cell setPlacementStatus PLACED
$cell setLocation [expr {[[$map getBBox] xMin] - 500}] [expr {[[$map getBBox] yMin] - 540}]

# A scan flip-flop of lane 5 takes its scan input from a synchronizer's first
# stage instead of the chain before it.
set victim [$block findInst {g_lane\[5\].u_lane_rx.pin_data_q\[0\]$_DFF_P_}]
set first_stage [$block findInst {g_lane\[5\].u_lane_rx.u_read_sync.meta\[0\]$_DFF_P_}]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$first_stage findITerm QN] getNet]
