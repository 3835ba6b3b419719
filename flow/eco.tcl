# FUNCTIONAL ECO ON THE ROUTED DATABASE
# Starts from the base layout's final database (ECO_BASE_DIR) and the patch of
# flow/eco_cones.py (ECO_PATCH): the changed registers' fan-in cones of the new
# netlist replace their old cones, the cells that then drive nothing are
# removed, the new cells are placed in free sites near their drivers and loads
# with every other cell locked, and only the touched nets are routed again.
# Timing is judged on extracted wires; what misses is repaired by cells added
# on the missing paths alone, since the base cells stay locked. The result is
# filled and written as 6_1_fill.odb, from which the flow's final report and
# GDS steps run as for any layout.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DIR)/6_final.odb
read_sdc $::env(ECO_BASE_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set eco_setup_margin [expr {[info exists ::env(FUNCTIONAL_ECO_SETUP_MARGIN)] ? $::env(FUNCTIONAL_ECO_SETUP_MARGIN) : 0}]

# BASE STATE
# Every cell's master, place and status, to lock the base and count changes.
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

proc extract {name scenes} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach scene $scenes {
    read_spef -corner $scene $::env(RESULTS_DIR)/$name.spef
  }
  read_spef -name $name $::env(RESULTS_DIR)/$name.spef
}

proc endpoint_pins {} {
  set pins {}
  foreach endpoint $::eco_endpoints {
    lassign $endpoint kind name pin
    lappend pins [get_pins "$name/$pin"]
  }
  return $pins
}

# Worst setup and hold slack at the patched registers in each scene, and the
# worst setup path at the slow corner in full.
proc endpoint_slacks {stage} {
  set pins [endpoint_pins]
  report_checks -path_delay max -corner slow -to $pins -fields {cap slew fanout} -digits 1
  foreach scene $::report_scenes {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -to $pins -path_delay $delay -corner $scene -group_path_count 1 -endpoint_count 1]
      foreach path $paths {
        puts [format "eco: %s %s %s %.1f at %s from %s" $stage $scene $check [get_property $path slack] \
          [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}

# Ends under the margins: anywhere in the block under 0 for setup and the hold
# margin for hold, and at the patched registers under the setup margin too.
proc misses {setup_margin hold_margin} {
  set ends {}
  foreach scene $::report_scenes {
    set checks [list max 0 {} min $hold_margin {}]
    if {$setup_margin > 0} {
      lappend checks max $setup_margin [endpoint_pins]
    }
    foreach {delay margin pins} $checks {
      set to [expr {$pins eq {} ? {} : [list -to $pins]}]
      foreach path [find_timing_paths -path_delay $delay -corner $scene {*}$to \
          -group_path_count 1000000 -endpoint_count 1 -slack_max $margin] {
        lappend ends [list $scene $delay [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
  }
  return $ends
}

# BEFORE
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_BASE_DIR)/6_final.spef
}
read_spef -name base $::env(ECO_BASE_DIR)/6_final.spef
add_shift_mode base
endpoint_slacks before

# EDITS
global_route -start_incremental

# PORT BUFFERS
# The flow's port buffering passes over inputs under case analysis, and the
# base's shift constraints held scan_en at its port, so scan_en reached a scan
# flip-flop's SE pin with no buffer between. Every input port but a clock's
# gets a buffer in front of the loads that it reaches without one; the kit's
# hold delay cells, which the hold repair made of many port buffers, count as
# buffers.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $master] || [string match "HB*" $master]}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direct {}
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      lappend direct $iterm
    }
  }
  if {[llength $direct] == 0} continue
  set name "eco_input_[regsub -all {\W} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $direct {
    $iterm disconnect
    $iterm connect $buffered
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  puts "eco: port buffer $name in front of [llength $direct] loads of [$bterm getName]"
}

# NETS OF THE CONE LEAVES
# A register, clock gate or macro output is found by its cell and pin, an
# input by its port. An input port that the flow buffered is taken after its
# buffer (the first by name where there are several), where the base logic
# reads it.
set net_of [dict create]
foreach leaf $::eco_leaves {
  lassign $leaf new_net kind name pin
  switch $kind {
    CELL {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: leaf cell $name is not in the base" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: leaf $name/$pin has no net" }
      dict set net_of $new_net [$iterm getNet]
    }
    PORT {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: leaf port $name is not in the base" }
      set net [$bterm getNet]
      set buffers [lsort [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
      if {[llength $buffers] > 0} {
        set net [[[$block findInst [lindex $buffers 0]] findITerm Y] getNet]
      }
      dict set net_of $new_net $net
    }
    default {
      error "eco: leaf $new_net of kind $kind is not handled"
    }
  }
}

# PATCH
# The old drivers of the patched pins lose their load first.
set swept_nets {}
set endpoint_nets [dict create]
foreach endpoint $::eco_endpoints {
  lassign $endpoint kind name pin new_net
  if {$kind ne "CELL"} { error "eco: endpoint $name of kind $kind is not handled" }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} { lappend swept_nets [$old getName] }
  dict lappend endpoint_nets $new_net $iterm
}

# New cells and their nets, named after the new netlist's own with an eco prefix.
set new_cells {}
set count 0
foreach cell $::eco_cells {
  lassign $cell name master connections
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} { error "eco: no cell $master" }
  set inst [odb::dbInst_create $block $library_cell $name]
  lappend new_cells $inst
  foreach {pin new_net} $connections {
    if {[dict exists $net_of $new_net]} {
      set net [dict get $net_of $new_net]
    } else {
      set net [odb::dbNet_create $block "eco_net_[string trim $new_net _]"]
      dict set net_of $new_net $net
    }
    [$inst findITerm $pin] connect $net
  }
}
dict for {new_net iterms} $endpoint_nets {
  if {![dict exists $net_of $new_net]} { error "eco: cone output $new_net has no driver" }
  foreach iterm $iterms {
    $iterm connect [dict get $net_of $new_net]
  }
}

# Cells left driving nothing are removed, back to the registers and ports.
set removed {}
while {[llength $swept_nets] > 0} {
  set net [$block findNet [lindex $swept_nets 0]]
  set swept_nets [lrange $swept_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { set loaded 1 }
  }
  if {$loaded} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} continue
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { set outputs_used 1 }
      }
    }
  }
  if {$outputs_used} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend swept_nets {*}[lsort -unique $inputs]
}
puts "eco: [llength $new_cells] cells added, [llength $removed] cells removed"
foreach cell $removed {
  puts "eco: removed [lindex $cell 0] [lindex $cell 1]"
}

# PLACEMENT
# Each new cell starts at the mean place of its drivers and loads, the base
# ones fixed and the new ones moving, and is then legalized with every base
# cell locked. A wide net (a counter bit read all over the block) counts only
# its driver.
set placed [dict create]
foreach inst $new_cells {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lappend neighbours $other_inst
    }
  }
  dict set placed $inst $neighbours
}
set positions [dict create]
foreach inst $new_cells {
  dict set positions $inst {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set n 0
    foreach other [dict get $placed $inst] {
      if {[dict exists $positions $other]} {
        set position [dict get $positions $other]
        if {$position eq {}} continue
        lassign $position x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr n
    }
    if {$n > 0} {
      dict set positions $inst [list [expr {round($sum_x / $n)}] [expr {round($sum_y / $n)}]]
    }
  }
}
foreach inst $new_cells {
  set position [dict get $positions $inst]
  if {$position eq {}} { error "eco: [$inst getName] has no placed neighbour" }
  $inst setLocation {*}$position
  $inst setPlacementStatus PLACED
}

proc lock_base {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_base {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $::base_cells $name] 3]
    }
  }
}

remove_fillers
lock_base
detailed_placement
unlock_base
check_placement

# ROUTING
# Every net whose pins changed or moved loses its wires and is routed again.
proc touched_nets {} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name]} {
      lassign [dict get $::base_cells $name] master x y
      if {[list $master $x $y] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

set rerouted [dict create]

proc route_touched {} {
  set touched [touched_nets]
  dict for {name net} $touched {
    dict set ::rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_touched

# TIMING AFTER THE PATCH
extract eco_patch {slow fast}
add_shift_mode eco_patch
report_stage eco_patch
endpoint_slacks patched
set ends [lsort -unique [misses $eco_setup_margin $eco_hold_margin]]
puts "eco: [llength $ends] ends under the margins (setup 0 ps, $eco_setup_margin ps at the patched registers, hold $eco_hold_margin ps)"
foreach end $ends {
  puts "eco: miss [join $end { }]"
}

# REPAIR
# Only the patch's cells and nets can change: the base cells stay locked and
# every net that the patch did not touch is kept as it is, so a miss is mended
# by sizing the new cells and by buffers on the touched nets. Hold is repaired
# only where it misses, with nothing kept in hand elsewhere.
if {[llength $ends] > 0} {
  set touched [touched_nets]
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend kept $net
  }
  puts "eco: repair on [dict size $touched] touched nets, [llength $kept] nets kept"
  global_route -start_incremental
  lock_base
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
  if {[llength [lsearch -all -index 1 $ends min]] > 0} {
    allow_hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -verbose
    bar_hold_cells
  }
  detailed_placement
  unlock_base
  foreach net $kept {
    $net setDoNotTouch 0
  }
  check_placement
  route_touched
  extract eco_repair {slow fast}
  add_shift_mode eco_repair
  report_stage eco_repair
  endpoint_slacks repaired
  puts "eco: [llength [misses 0 0]] ends under zero slack after the repair"
}

# CHANGES
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "FILLER_*" $name]} continue
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
puts "eco: cells added $added, removed [llength $removed], resized $resized, moved $moved, nets routed again [dict size $rerouted]"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
