# ECO ON THE ROUTED DATABASE
# Runs after detailed routing, on the routed database, before fill. The
# database is first saved as the router left it (5_2_route_pre_eco.odb), then
# extracted and timed in both modes at both corners (the SPEF files eco_start
# and eco_end beside it). Setup and hold misses
# that remain are repaired by sizing and buffering; the changed cells are
# legalized, every net whose pins changed or moved loses its wires, and those
# nets alone are routed again, globally and in detail. With no miss, the
# database is left as it is and the stage says so. ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps, default 0) ask for slack above zero; a run with a
# margin is how the repair branch is exercised.
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Extraction with the kit's rules, one set for both corners, as the final
# report does.
proc eco_extract {name scenes} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach scene $scenes {
    read_spef -corner $scene $::env(RESULTS_DIR)/$name.spef
  }
  read_spef -name $name $::env(RESULTS_DIR)/$name.spef
}

# Counts the ends, over every scene, whose setup or hold slack lies under
# the margins.
proc eco_misses {setup_margin hold_margin} {
  set misses 0
  foreach scene $::report_scenes {
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
      incr misses [llength [find_timing_paths -path_delay $delay -corner $scene \
        -group_path_count 1000000 -endpoint_count 1 -slack_max $margin]]
    }
  }
  return $misses
}

eco_extract eco_start {slow fast}
add_shift_mode eco_start
report_stage eco_start
set misses [eco_misses $eco_setup_margin $eco_hold_margin]
puts "eco: $misses ends under the margins (setup $eco_setup_margin ps, hold $eco_hold_margin ps)"

if {$misses == 0} {
  puts "eco: nothing to fix, the routed database is unchanged"
} else {
  # Each cell's master and place before the repair.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
  allow_hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
  bar_hold_cells
  detailed_placement

  # New, resized and moved cells: their nets are routed again.
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args

  eco_extract eco_end $::report_scenes
  report_stage eco_end
  puts "eco: [eco_misses 0 0] ends under zero slack after the repair"
}
