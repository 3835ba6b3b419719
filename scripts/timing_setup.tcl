# CORNER SESSIONS
# Each corner is timed in a session of its own with only its libraries loaded,
# because a session with both maps some cells' arcs of one corner onto the
# other. A corner session writes its figures to a file, and the session that
# started it judges them.
proc check_is_corner_session {} {
  info exists ::env(CHECK_CORNER)
}

# A check may run other sessions than one a corner: each is named by a label
# and given the environment it runs under, CHECK_CORNER included.
proc check_corner_sessions {script {sessions {SS {CHECK_CORNER SS} FF {CHECK_CORNER FF}}}} {
  file mkdir $::check_out
  set threads [check_setting CHECK_THREADS 1]
  set running {}
  dict for {label settings} $sessions {
    set figures $::check_out/$::check_name.$label.tsv
    set log $::check_out/$::check_name.$label.log
    file delete $figures
    set saved {}
    dict for {name value} $settings {
      if {[info exists ::env($name)]} {
        dict set saved $name $::env($name)
      }
      set ::env($name) $value
    }
    set ::env(CHECK_FIGURES) $figures
    set pipe [open "|[list [info nameofexecutable] -no_splash -threads $threads -exit $script] >& $log" w]
    dict for {name value} $settings {
      if {[dict exists $saved $name]} {
        set ::env($name) [dict get $saved $name]
      } else {
        unset ::env($name)
      }
    }
    dict set running $label [list $pipe $figures $log]
  }
  set results {}
  dict for {label session} $running {
    lassign $session pipe figures log
    if {[catch {close $pipe}]} {
      check_result 0 "$label: the corner session failed, see $log"
      continue
    }
    if {![file readable $figures]} {
      check_result 0 "$label: the corner session wrote no figures, see $log"
      continue
    }
    set file [open $figures]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "end"} {
      check_result 0 "$label: the figures in $figures are incomplete"
      continue
    }
    set table {}
    foreach line [lrange $lines 0 end-1] {
      set fields [split $line \t]
      if {[llength $fields] < 2} {
        check_result 0 "$label: unparsed line in $figures: $line"
        continue
      }
      dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    dict set results $label $table
  }
  return $results
}

proc check_figure {key args} {
  puts $::check_figures [join [list $key {*}$args] \t]
}

proc check_corner_done {} {
  puts $::check_figures end
  close $::check_figures
}

# DESIGN
proc check_libraries {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::check_macros {
    lappend files $::platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# A design counts as routed when most of its signal nets have wires.
proc check_is_routed {} {
  set nets 0
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} continue
    incr nets
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return [expr {$nets > 0 && $wired > 0.9 * $nets}]
}

proc check_load_design {} {
  set corner $::env(CHECK_CORNER)
  set ::check_figures [open $::env(CHECK_FIGURES) w]
  foreach library [check_libraries $corner] {
    if {![file readable $library]} {
      error "cannot read the library $library"
    }
    read_liberty $library
  }

  check_read_layout
  if {[info exists ::check_edit]} {
    check_figure note "layout edited by $::check_edit"
  }

  # CONSTRAINTS
  # Clocks are propagated unless the layout has no tree yet.
  if {![check_setting CHECK_IDEAL_CLOCKS 0]} {
    set ::clock_tree_built 1
  }
  read_sdc [check_setting CHECK_SDC $::project_dir/constraints/func.sdc]

  # PARASITICS
  # A SPEF given is read after the constraints, which set the port loads: a
  # file serves both corners, a folder holds one for each (SS.spef, FF.spef),
  # as sign-off writes them. Without one, a routed layout is extracted with the
  # kit's rules, and a layout without wires gets placement estimates, which
  # fail the parasitics item.
  set spef [check_setting CHECK_SPEF ""]
  if {[file isdirectory $spef]} {
    set spef [file join $spef $corner.spef]
  }
  if {$spef eq "" && [check_is_routed]} {
    set spef $::check_out/$::check_name.$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    check_figure note "extracted with the kit's rules into $spef"
  }
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "cannot read the parasitics $spef"
    }
    read_spef $spef
    check_annotation $spef
  } else {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    check_figure parasitics 0 "the layout is not routed, figures rest on placement estimates"
  }
  report_checks -path_delay max -format end > /dev/null
}

# Every net with a load must have parasitics. The extractor leaves out nets
# that only have a driver, such as the unused carry outputs of full adders.
proc check_annotation {spef} {
  sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set listed 0
  set headings 0
  set missing 0
  set loadless 0
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      incr listed $count
      incr headings
      continue
    }
    # A partially annotated driver is followed by its loads, indented further.
    if {[regexp {^  \S} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} {
      error "unparsed line in the parasitic annotation report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unparsed line in the parasitic annotation report: $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr loadless
    } else {
      incr missing
    }
  }
  if {$headings == 0 || $missing + $loadless != $listed} {
    error "the parasitic annotation report lists $listed drivers, $missing + $loadless were read"
  }
  check_figure parasitics [expr {$missing == 0}] "$spef, $missing loaded nets without parasitics, $loadless nets without a load left out"
}

# The early and late arrival of a clock's rising edge at a pin.
proc check_clock_arrival {pin clock} {
  sta::with_output_to_variable report [list report_arrival $pin]
  foreach line [split $report \n] {
    if {![regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)$" [string trim $line] -> rise_early rise_late fall_early fall_late]} continue
    if {[string is double -strict $rise_late]} {
      return [list $rise_early $rise_late]
    }
    if {[string is double -strict $fall_late]} {
      return [list $fall_early $fall_late]
    }
  }
  return {}
}

proc check_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# The register cells in the fan-in of a pin that a clock other than the given
# one launches: the sources of a crossing into a register of that clock.
proc check_crossing_sources {pin clock} {
  set sources {}
  foreach cell [get_fanin -to $pin -flat -startpoints_only -only_cells] {
    set clock_pin [check_clock_pin $cell]
    if {$clock_pin eq ""} continue
    set names [lmap launch [get_property $clock_pin clocks] { get_name $launch }]
    if {[llength $names] > 0 && $clock ni $names} {
      lappend sources $cell
    }
  }
  return $sources
}

# The delay of a path from its launching register's clock pin to its end,
# with the clock's latency at that pin taken off: {delay source end}, or an
# empty list where the path can't be read. The path's figures are read before
# the clock arrival, because reporting an arrival frees the path.
proc check_path_delay {end} {
  set points [get_property $end points]
  if {[llength $points] < 2} {
    return {}
  }
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  set arrival [get_property [lindex $points end] arrival]
  set clock [get_property $end startpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return {}
  }
  set clock [get_name $clock]
  set source [get_cells -of_objects $first]
  set clock_pin [check_clock_pin $source]
  if {$clock_pin eq ""} {
    return {}
  }
  set launch [check_clock_arrival $clock_pin $clock]
  if {[llength $launch] != 2} {
    return {}
  }
  list [expr {$arrival - [lindex $launch 1]}] [get_full_name $source] [get_full_name $last]
}
