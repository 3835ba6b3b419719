# METAL-ONLY ECO ON THE ROUTED DATABASE
# Release 2.0's final database with the change of map.tcl wired onto spare
# cells of the nearest cluster that has them free. No cell is added, removed,
# resized or moved: only the spares' pins are connected anew, and only the
# nets whose pins changed are routed again, globally and in detail.
read_db $::env(ECO_BASE_DIR)/6_final.odb
source $::env(ECO_MAP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE STATE
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_fill [llength [$block getFills]]
puts "eco: base [llength [$block getInsts]] cells, [llength [$block getNets]] nets, $base_fill metal fill shapes"

# SPARE CLUSTERS
# A cluster is the cells named after its tie cell; a spare is free while its
# output drives nothing.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+)_tie$} $name -> cluster]} continue
  dict set clusters $cluster [dict create tie [$inst getName] net [[[$inst findITerm L] getNet] getName] cells {}]
}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster]} continue
  if {![dict exists $clusters $cluster]} continue
  dict with clusters $cluster {
    lappend cells $inst
  }
}
puts "eco: [dict size $clusters] spare clusters"

proc free_spares {cluster master} {
  set free {}
  foreach inst [dict get $::clusters $cluster cells] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[[output_iterm $inst] getNet] ne "NULL"} continue
    lappend free $inst
  }
  return $free
}

proc cluster_center {cluster} {
  set x 0.0
  set y 0.0
  set cells [dict get $::clusters $cluster cells]
  foreach inst $cells {
    lassign [inst_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}

# CLUSTER CHOICE
# The nearest cluster, by distance from the mean place of the pins that the
# change connects, that has a free spare of every master the change needs.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the base"
  }
  return $net
}

proc choose_cluster {subchannel root gates} {
  set points {}
  foreach iterm [[find_net $root] getITerms] {
    lappend points [inst_center [$iterm getInst]]
  }
  set needed [dict create]
  foreach gate $gates {
    lassign $gate name master pins
    dict incr needed $master
    foreach {pin net} $pins {
      set object [$::block findNet $net]
      if {$pin eq "Y" || $object eq "NULL"} continue
      foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [inst_center [$iterm getInst]]
        }
      }
    }
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  puts [format "eco: subchannel %d: %d pins of the change, mean place (%.1f, %.1f) um" \
    $subchannel [llength $points] [expr {$x / $::dbu}] [expr {$y / $::dbu}]]

  set ranked {}
  dict for {cluster info} $::clusters {
    lassign [cluster_center $cluster] cx cy
    lappend ranked [list $cluster [expr {(abs($cx - $x) + abs($cy - $y)) / $::dbu}]]
  }
  set chosen ""
  set shown 0
  foreach entry [lsort -real -index 1 $ranked] {
    lassign $entry cluster distance
    set fits 1
    dict for {master count} $needed {
      if {[llength [free_spares $cluster $master]] < $count} {
        set fits 0
      }
    }
    if {$shown < 3} {
      puts [format "eco: subchannel %d: cluster %s at %.1f um, %s" $subchannel $cluster $distance \
        [expr {$fits ? "fits" : "lacks free spares"}]]
      incr shown
    }
    if {$fits && $chosen eq ""} {
      set chosen $cluster
    }
  }
  if {$chosen eq ""} {
    error "eco: no cluster has the spares for subchannel $subchannel"
  }
  return $chosen
}

# WIRING
# The spares' and the tie net's dont_touch is cleared, each gate's inputs are
# taken off the tie net onto the change's nets, and the listed loads move to
# the nets that the gates drive.
set touched [dict create]
set used {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

global_route -start_incremental

foreach change $::eco_changes {
  lassign $change subchannel root gates moves
  set cluster [choose_cluster $subchannel $root $gates]
  set tie [find_net [dict get $clusters $cluster net]]
  $tie setDoNotTouch 0
  touch $tie
  set root_net [find_net $root]
  set loads {}
  foreach move $moves {
    lassign $move inst_name pin target
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no cell $inst_name in the base"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "eco: $inst_name/$pin is not connected"
    }
    touch [$iterm getNet]
    lappend loads [list $iterm $target]
  }

  foreach gate $gates {
    lassign $gate name master pins
    set inst [lindex [free_spares $cluster $master] 0]
    $inst setDoNotTouch 0
    set connected {}
    foreach {pin net_name} $pins {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      touch $net
      lappend connected "$pin $net_name"
    }
    $inst setDoNotTouch 1
    lappend used [list $subchannel $cluster [$inst getName] $master $name]
    puts "eco: subchannel $subchannel: [$inst getName] ($name): [join $connected {, }]"
  }

  foreach load $loads {
    lassign $load iterm target
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [find_net $target]
    puts "eco: subchannel $subchannel: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from $old to $target"
  }
  $tie setDoNotTouch 1
}

# ROUTING
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# CHANGES
# Counted against the base, as the sign-off's frozen check counts them.
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved; nets routed again [dict size $touched]"
if {$added + $removed + $resized + $moved > 0} {
  error "eco: the change is not metal-only"
}

# METAL FILL
# Release 2.0's layout carries no metal fill, so none is redone; the filler
# cells stay where they are.
if {[llength [$block getFills]] != $base_fill} {
  error "eco: metal fill changed from $base_fill to [llength [$block getFills]] shapes"
}

# SPARES LEFT
dict for {cluster info} $clusters {
  set free 0
  foreach inst [dict get $info cells] {
    if {[[output_iterm $inst] getNet] eq "NULL"} {
      incr free
    }
  }
  puts "eco: spares left in $cluster: $free of [llength [dict get $info cells]]"
}
foreach entry $used {
  puts "eco: used [join $entry { }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
