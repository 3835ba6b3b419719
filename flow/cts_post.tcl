set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    return 0
  }
  return 1
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Walks a clock net through the buffers and inverters of its tree, not through
# clock gates, and gives {net inverted} for every net reached.
proc tree_nets {root} {
  set found [list [list $root 0]]
  set queue $found
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![tree_cell $inst]} continue
      set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [list [$output getNet] [expr {$inverted ^ $flip}]]
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# CLOCK TREE VT
# The tree builder takes RVT buffers, and the clock gates are RVT. With them
# core_clk reached its latest register 366.6 ps after its pin at the slow
# corner, over the 350 ps limit, and the lane trees sat at the limit (run 009).
# Every buffer of the trees and every clock gate takes its LVT twin, which has
# the same footprint and pins; the trees' balance scales with them. The SRAM
# clock buffers below copy these leaves, and the delay chains stay RVT.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] && ![string match ICG*_ASAP7_75t_R $master_name]} continue
  if {![regsub {_R$} $master_name _L twin_name]} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "clock tree: no LVT twin $twin_name for [$inst getName]"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "clock tree: $swapped tree buffers and clock gates swapped to LVT"

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# level above the register leaf nearest that pin (on its own clock, not behind
# a clock gate, of the same polarity). It is then clocked about as late as the
# registers around it.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [pin_center $pin] px py
  set leaf ""
  set leaf_distance ""
  foreach reached [tree_nets [$block findNet $root_name]] {
    lassign $reached net inverted
    if {$inverted} continue
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0 || $driver eq "" || ![tree_cell [$driver getInst]]} continue
    lassign [pin_center $driver] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf [$driver getInst]
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} {
    error "clock tree: no register leaf of $root_name for $name"
  }
  set parent [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # The pin lies on the macro's edge that faces its channel; the buffer goes
  # into the channel, and legalizing finds it a site there.
  set box [$macro getBBox]
  set side [expr {abs($px - [$box xMin]) < abs($px - [$box xMax]) ? -1 : 1}]
  $buffer setLocation [expr {$px + $side * round(2.0 * $dbu)}] [expr {$py - round(2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s from %s, leaf %.1f um away" $name [$buffer getName] \
    [$parent getName] [expr {$leaf_distance / double($dbu)}]]
  incr index
}
global_connect

# CONSTRAINTS
# Port delays count from the registers' mean clock arrival, which the tree now
# gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

source [file join [file dirname [info script]] clock_balance.tcl]

# SRAM CLOCK LEVEL
# The SRAMs need 50 ps of hold at their inputs at every corner, with their
# typical view derated by a tenth, and a leaf-level clock made that the
# largest share of hold repair. Each SRAM buffer is moved up its tree one
# level at a time while the SRAM's inputs keep 20 ps of setup at the slow
# corner and its clock pin stays within 15 ps of the latest register. The
# routed SRAM clocks came about 50 ps earlier than this estimate, and the
# latest register 10 ps later (run 012, 65 ps bound: 125.8 ps over every
# core_clk sink), so 15 ps keeps the SRAMs inside the 80 ps skew limit.
# Clocking an SRAM early only helps the setup of its outputs.
proc sram_input_setup {macro} {
  set pins [get_pins -quiet -filter "direction == input" [$macro getName]/*]
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}

estimate_parasitics -placement
set latest_register 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
}
for {set index 0} {$index < [llength $::sram_clock_pins]} {incr index} {
  set buffer [$block findInst "sram_clock_buffer_$index"]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
    }
  }
  set clock_pin [get_pins [$macro getName]/clk]
  set levels 0
  while {1} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set above [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $above
    estimate_parasitics -placement
    if {[sram_input_setup $macro] < 20.0
        || [get_property $clock_pin arrival_max_rise] < $latest_register - 15.0} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    incr levels
  }
  puts [format "clock tree: %s %d levels up, clock at %.1f ps against the latest register at %.1f ps, input setup %.1f ps" \
    [$macro getName] $levels [get_property $clock_pin arrival_max_rise] $latest_register [sram_input_setup $macro]]
}

# SCAN CHAIN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
scan_order_chains $block
read_sdc $::env(FLOW_SDC_FILE)

# SCAN CONTROLS
# scan_en and scan_mode are held by case analysis in both modes, and their
# buffer trees, left alone by repair, ended up to 29% over the slew limit
# once routed. They are repaired with the case lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SCAN CLOCK
build_scan_clock_tree $block
balance_scan_clock $block scan_clock_delay placement
global_connect
read_sdc $::env(FLOW_SDC_FILE)


# TIMING REPAIR
source [file join [file dirname [info script]] modes.tcl]
add_shift_mode
estimate_parasitics -placement
repair_timing_helper -setup
allow_hold_cells
repair_timing_helper -hold
bar_hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# LANE TREES
# Each lane's tree must stay inside its slice, beside the registers it clocks.
set outside 0
for {set lane 0} {$lane < 20} {incr lane} {
  lassign [dict get $::slice_boxes lane_$lane] x_low y_low x_high y_high
  set mux [$block findInst "g_lane_clock\\\[$lane\\\].u_clock_mux.u_select"]
  set cells 0
  set stray 0
  foreach reached [lrange [tree_nets [[$mux findITerm Y] getNet]] 1 end] {
    foreach iterm [[lindex $reached 0] getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {$x < $x_low || $y < $y_low || $x > $x_high || $y > $y_high} {
        incr stray
      }
      incr cells
    }
  }
  puts "clock tree: lane $lane has $cells tree cells, $stray outside its slice"
  incr outside $stray
}
if {$outside > 0} {
  puts "clock tree: $outside lane tree cells stand outside their slices"
}

source [file join [file dirname [info script]] stage_report.tcl]
report_stage cts
