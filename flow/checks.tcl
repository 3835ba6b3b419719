set failures {}

# DESIGN
foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every object that the constraints name must exist: a pattern that matches
# nothing, or an exception left with an empty list, fails the flow.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-(0349|0350|0351|0352|0353|0471)\]} $messages]
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
# The timer counts an endpoint whose data comes from an input without a clock
# as unconstrained, even where a set_max_delay bounds it: such an endpoint
# passes when that bound gives it a path.
if {[regexp {There (?:are|is) \d+ unconstrained endpoints?\.?\n((?:[ \t]+\S+\n?)+)} $messages -> names]} {
  set unbounded 0
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $name]
    }
    if {[llength $objects] == 0 || [llength [find_timing_paths -to $objects -path_delay max]] == 0} {
      incr unbounded
    }
  }
  if {$unbounded > 0} {
    lappend failures "$unbounded unconstrained endpoints"
  }
} elseif {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $messages -> count]} {
  lappend failures "$count unconstrained endpoints"
}
foreach pattern {{register/latch pins with no clock} {combinational loop} {generated clocks are not connected}} {
  if {[regexp -nocase "(\\d+) $pattern" $messages -> count]} {
    lappend failures "$count $pattern"
  }
}

# MACROS
# A macro is legal when it is fixed, lies on the manufacturing grid inside the
# core, and overlaps no other macro.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 10} {
  lappend failures "[llength $macros] macros, not 10"
}

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's grid is one
# connected piece that reaches the block's pins.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
    }
  }
}
if {$open > 0} {
  lappend failures "$open supply pins of instances are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
  if {[llength [[$block findNet $net] getBTerms]] == 0} {
    lappend failures "$net has no block pin"
  }
}

# RESULT
foreach failure $failures {
  puts "checks: $failure"
}
if {[llength $failures] > 0} {
  error "checks: [llength $failures] failed"
}
if {[info exists ::env(FLOW_WRITE_DEF)] && $::env(FLOW_WRITE_DEF) ne ""} {
  write_def $::env(FLOW_STAGE).def
}
puts "checks: passed"
