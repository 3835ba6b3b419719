set block [ord::get_db_block]

# SRAM CLOCK PINS
# Left on the clock, the SRAMs get a macro tree of their own that is balanced
# apart from the registers. Their clock pins come off the clock for the tree
# and are hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off their clock"

# REGIONS
# The lane slices and the tracker's region steer global placement. The
# legalizer keeps every other cell out of a region, so tree and repair buffers
# would land outside, away from the registers they serve. The regions are
# dropped once their cells are placed, and the slices' boxes are kept to check
# the lane trees against.
set ::slice_boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  dict set ::slice_boxes [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# CORE CLOCK ROOT
# The core clock's multiplexer is the root of its tree. Global placement left
# it wherever its few data pins pulled it, so it moves to the centre of its
# registers before the tree is built.
set root [$block findInst u_core_clock_mux.u_select]
set net [[$root findITerm Y] getNet]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
$root setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
detailed_placement
lassign [$root getLocation] x y
set dbu [$block getDbUnitsPerMicron]
puts [format "clock tree: core clock root at %.1f %.1f um, the centre of %d sinks" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
