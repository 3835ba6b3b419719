set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# SRAM ROLES
# Each role is found by its master and, where one master serves two roles, by
# its instance name. Sorted names put subchannel 0 first and beat 0 ahead of beat 1.
set roles {
  copy    fakeram7_64x256 *copy*
  scrub   fakeram7_64x256 *scrub*
  records fakeram_256x64  *
  map     fakeram7_256x32 *
}
set found {}
foreach {role master pattern} $roles {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  dict set found $role [lsort -dictionary $names]
}
set copies [dict get $found copy]
if {[llength $copies] != 4 || [llength [dict get $found scrub]] != 2
    || [llength [dict get $found records]] != 2 || [llength [dict get $found map]] != 2} {
  error "floorplan: expected 4 copy, 2 scrub, 2 record and 2 map SRAMs, found $found"
}

# SRAM ROW
# The row is flush with the north edge of the core. Pins sit on the west edge of
# an unturned macro, so pairs face each other across a channel (MY then R0), and
# each map macro faces the centre. Subchannel 1 mirrors subchannel 0.
set channel 10.8
set west [list \
  [lindex $copies 0] MY [lindex $copies 1] R0 \
  [lindex [dict get $found scrub] 0] MY [lindex [dict get $found records] 0] R0 \
  [lindex [dict get $found map] 0] MY]
set east [list \
  [lindex $copies 2] R0 [lindex $copies 3] MY \
  [lindex [dict get $found scrub] 1] R0 [lindex [dict get $found records] 1] MY \
  [lindex [dict get $found map] 1] R0]

proc place_sram_half {block names side start channel core_uy} {
  set x $start
  set previous ""
  foreach {name orientation} $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
    set height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
    # A channel opens wherever the pin edges of two neighbours meet.
    set facing [expr {$side eq "west" ? "MY R0" : "R0 MY"}]
    if {"$previous $orientation" eq $facing} {
      set x [expr {$side eq "west" ? $x + $channel : $x - $channel}]
    } elseif {$previous ne ""} {
      set x [expr {$side eq "west" ? $x + 0.54 : $x - 0.54}]
    }
    set left [expr {$side eq "west" ? $x : $x - $width}]
    # Pins sit on M4 tracks when the macro's origin is on the 48 nm grid, so the
    # macro drops by less than one track from the core's north edge.
    set bottom [expr {floor(($core_uy - $height) / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name $name -location [list $left $bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$side eq "west" ? $x + $width : $x - $width}]
    set previous $orientation
  }
}
place_sram_half $block $west west $core_lx $channel $core_uy
place_sram_half $block $east east $core_ux $channel $core_uy

# KEEP-OUTS
# Each SRAM gets a hard halo. Channels between facing pin edges get a soft
# blockage: global placement keeps logic out, hold and repair buffers still go in.
set halo 1.08
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set keep [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - $keep)}] [expr {[$box yMin] - $keep}] \
      [expr {min([$core xMax], [$box xMax] + $keep)}] [$core yMax]
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set gap_lx [[$left getBBox] xMax]
  set gap_ux [[$right getBBox] xMin]
  set gap [expr {($gap_ux - $gap_lx) / double($dbu)}]
  if {$gap > 2 * $halo && $gap < 1.5 * $channel} {
    set low [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
    set blockage [odb::dbBlockage_create $block $gap_lx $low $gap_ux [$core yMax]]
    $blockage setSoft
  }
}

# PIN BAND
# Global placement leaves the rows along the south edge free, so that the
# router can reach the dense pin field; port buffers may still go there.
set band [expr {round(1.08 * $dbu)}]
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]]
$blockage setSoft
