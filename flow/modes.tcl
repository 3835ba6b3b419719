# SHIFT MODE
# Hold is repaired in shift mode too, where scan_clk drives every tree and the
# functional crossings and the ports are timed within one clock. The
# functional constraints move from the default mode to a mode of their own,
# and the shift constraints get a mode with a slow and a fast scene. They are
# read again once those scenes exist, since their port delays count from the
# mean clock arrival there. Commands then go back to the functional mode.
proc add_shift_mode {{parasitics ""}} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(FLOW_SDC_FILE)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC_FILE)
  foreach {scene libraries} [list shift_slow $::env(SLOW_LIB_FILES) shift_fast $::env(FAST_LIB_FILES)] {
    if {$parasitics eq ""} {
      define_scene $scene -mode shift -liberty $libraries
    } else {
      define_scene $scene -mode shift -liberty $libraries -spef $parasitics
    }
  }
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC_FILE)
  set_mode func
  set ::report_scenes {slow fast shift_slow shift_fast}
}

# HOLD DELAY CELLS
# The bar on every xp cell also bars the kit's hold delay cells HB1xp67 to
# HB4xp67, and hold was then padded with chains of buffers. Hold repair alone
# takes them, since they give several times a buffer's delay on the same
# sites; they are barred again afterwards, so that no setup or slew repair
# puts a delay cell on a path.
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
}

proc bar_hold_cells {} {
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
}
