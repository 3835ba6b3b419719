# SPARE CELLS
# Clusters of spare cells for metal-only ECOs (integration notes, ECOs and
# spare cells): one cluster on a 50 um grid over the standard-cell rows, and
# one more beside each unit whose logic is the likeliest to change. Each
# cluster holds 20 cells: two each of NAND2x1, NOR2x1, AOI22x1, OAI22x1,
# AO21x1, OA21x2, INVx2 and BUFx2, one XOR2x1, two SDFHx1 and the TIELOx1 that
# ties every data input of the cluster low. The spare flip-flops are clocked
# by core_clk from the tree's root net, so that the tree builder gives them a
# leaf and the sign-off finds every register clocked; they stay out of the
# scan chains, which are stitched before this runs. The other spare cells and
# the tie nets are dont_touch, so that no repair sizes, buffers or removes
# them; the flip-flops are left free, since a dont_touch sink stops the tree
# builder. The detailed placer legalizes every cell where it is put. Sourced
# after global placement and scan stitching, inside the flow's hook
# procedure, so the settings are global.

set ::spare_cells {
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2
  AO21x1_ASAP7_75t_R 2 OA21x2_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
}
set ::spare_tie TIELOx1_ASAP7_75t_R
set ::spare_pitch 50.0

# Units beside which a cluster goes: instance name prefixes of the flat netlist.
set ::spare_units {
  "g_subchannel\[0\].u_write_path." "g_subchannel\[1\].u_write_path."
  "g_subchannel\[0\].u_cmd_queue." "g_subchannel\[1\].u_cmd_queue."
  "g_subchannel\[0\].u_read_path." "g_subchannel\[1\].u_read_path."
  "u_tracker." "u_tracker." "u_patrol."
}

proc spare_cluster {block name x y clock} {
  global spare_cells spare_tie
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${name}_tie"]
  set net [odb::dbNet_create $block "${name}_tie_lo"]
  $net setSigType SIGNAL
  [$tie findITerm L] connect $net
  set insts [list $tie]
  foreach {master count} $spare_cells {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "spares: no master $master" }
    set short [lindex [split $master _] 0]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $cell "${name}_${short}_$i"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock
        } else {
          $iterm connect $net
        }
      }
      lappend insts $inst
    }
  }
  foreach inst $insts {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
  return [llength $insts]
}

# Whether a point lies on a macro or its halo.
proc spare_on_macro {block x y dbu} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {3.0 * $dbu}]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

proc spare_clusters {} {
  global spare_pitch spare_units
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set clusters 0
  set cells 0
  set root [$block findInst u_core_clock_mux.u_select]
  if {$root eq "NULL"} { error "spares: no core clock multiplexer" }
  set clock [[$root findITerm Y] getNet]

  # GRID
  for {set y [expr {$y0 + $spare_pitch / 2}]} {$y < $y1} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$x0 + $spare_pitch / 2}]} {$x < $x1} {set x [expr {$x + $spare_pitch}]} {
      if {[spare_on_macro $block [expr {$x * $dbu}] [expr {$y * $dbu}] $dbu]} continue
      incr cells [spare_cluster $block "spare_$clusters" $x $y $clock]
      puts [format "spares: cluster spare_%d on the grid at (%.1f, %.1f) um" $clusters $x $y]
      incr clusters
    }
  }

  # BESIDE THE UNITS
  # At the centroid of the unit's placed cells; a unit named twice gets its
  # second cluster at the centroid of its cells east of the first.
  set seen {}
  foreach prefix $spare_units {
    set sx 0.0
    set sy 0.0
    set n 0
    set east [dict exists $seen $prefix]
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![string equal -length [string length $prefix] $prefix $name]} continue
      lassign [$inst getLocation] ix iy
      if {$east && $ix < [dict get $seen $prefix]} continue
      set sx [expr {$sx + $ix}]
      set sy [expr {$sy + $iy}]
      incr n
    }
    if {$n == 0} { error "spares: no placed cell under $prefix" }
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    dict set seen $prefix $cx
    set x [expr {$cx / $dbu}]
    set y [expr {$cy / $dbu}]
    incr cells [spare_cluster $block "spare_$clusters" $x $y $clock]
    puts [format "spares: cluster spare_%d beside %s at (%.1f, %.1f) um" $clusters $prefix $x $y]
    incr clusters
  }
  puts "spares: $clusters clusters, $cells cells"
}
