set ::check_name sync_resolution
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

# SYNCHRONIZERS
# Each group: its key, its name in the table, the number of first stages the
# design has, the first stages' instance names, and the map from a first
# stage's name to its second stage's.
set groups {
  write "lane write pointer" 80 {g_lane[*].u_eb_read.u_write_sync.meta*} {.meta .q}
  read "lane read pointer" 80 {g_lane[*].u_lane_rx.u_read_sync.meta*} {.meta .q}
  overflow "lane overflow" 20 {g_lane[*].u_eb_read.u_overflow_sync.meta*} {.meta .q}
  management "management request, acknowledge, ready, interrupt" 4 {u_mgmt_bridge.u_*_sync.meta*} {.meta .q}
  reset "reset" 23 {u_core_reset.stage[0]* u_mgmt_reset.stage[0]* u_lane_core_reset.stage[0]* g_lane_reset[*].u_reset.stage[0]*} {.stage[0] .stage[1]}
}

# A pattern that every first stage must also match, to narrow a run.
set only [check_setting CHECK_SYNC_ONLY *]

set grades {8000 8800}

# CORNER SESSION
# The resolution time of a synchronizer is the setup slack of its path from
# the first stage's clock pin to the second stage's D pin with the capture
# clock's setup uncertainty set to zero: the period less the first stage's
# clock to Q, the wire and any cell between, the second stage's setup and the
# skew between the two clock pins. The uncertainty is margin for jitter, not
# time that the first stage has to resolve in.
if {[check_is_corner_session]} {
  check_load_design
  check_figure grade $::env(SCRB_GRADE) [get_property [get_clocks core_clk] period]
  set_clock_uncertainty -setup 0 [all_clocks]

  foreach {key name expected patterns rename} $groups {
    set count 0
    set problems {}
    foreach first [get_cells -quiet $patterns] {
      if {[check_clock_pin $first] eq ""} continue
      set first_name [get_full_name $first]
      if {![string match $only $first_name]} continue
      set second_name [string map $rename $first_name]
      set second [get_cells -quiet [list $second_name]]
      if {[llength $second] != 1 || [check_clock_pin $second] eq ""} {
        lappend problems "$first_name has no second stage $second_name"
        continue
      }
      set data ""
      foreach pin [get_pins -of_objects $second] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          set data $pin
        }
      }
      if {$data eq ""} {
        lappend problems "$second_name has no D pin"
        continue
      }
      set path [find_timing_paths -from $first -to $data -path_delay max]
      if {[llength $path] != 1} {
        lappend problems "no timed path from $first_name to [get_full_name $data]"
        continue
      }
      set slack [get_property $path slack]
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {![string is double -strict $slack] || $launch eq "" || $launch eq "NULL" || $capture eq "" || $capture eq "NULL"} {
        lappend problems "the path from $first_name to [get_full_name $data] has no slack or clock"
        continue
      }
      set clock [get_name $capture]
      if {[get_name $launch] ne $clock} {
        lappend problems "$first_name is clocked by [get_name $launch], its second stage by $clock"
        continue
      }
      check_figure $key.$count $first_name $clock $slack
      incr count
    }
    check_figure $key $count [join $problems {; }]
  }
  check_corner_done
  exit 0
}

# JUDGEMENT
# Each group's figures are split by the class of its capture clock, since a
# mgmt_clk synchronizer has four times the time of a core_clk one.
proc clock_class {clock} {
  regsub {_[0-9]+$} $clock {} class
  return $class
}

check_run {
  set sessions {}
  foreach grade $grades {
    dict set sessions $grade [list CHECK_CORNER SS SCRB_GRADE $grade]
  }
  set figures [check_corner_sessions [info script] $sessions]

  set rows {}
  foreach grade $grades {
    if {![dict exists $figures $grade]} continue
    set table [dict get $figures $grade]
    if {[dict exists $table note]} {
      check_note "$grade: [join [dict get $table note]]"
    }
    if {![dict exists $table parasitics]} {
      check_result 0 "$grade parasitics: no record"
    } else {
      lassign [dict get $table parasitics] good text
      check_result [expr {$good == 1}] "$grade parasitics: $text"
    }
    if {![dict exists $table grade] || [lindex [dict get $table grade] 0] ne $grade} {
      check_result 0 "$grade: the session did not time the DDR5-$grade grade"
      continue
    }
    set period [lindex [dict get $table grade] 1]

    set found 0
    foreach {key name expected patterns rename} $groups {
      if {![dict exists $table $key]} {
        check_result 0 "$grade $name: no figures"
        continue
      }
      lassign [dict get $table $key] count problems
      if {$problems ne ""} {
        check_result 0 "$grade $name: $problems"
        continue
      }
      if {$count == 0} {
        check_result 0 "$grade $name: no synchronizer found"
        continue
      }
      incr found $count
      set classes {}
      set unread 0
      for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $table $key.$index]} {
          incr unread
          continue
        }
        lassign [dict get $table $key.$index] first clock resolution
        dict lappend classes [clock_class $clock] [list $resolution $first]
      }
      if {$unread > 0} {
        check_result 0 "$grade $name: $unread of $count synchronizers have no figures"
        continue
      }
      if {$count != $expected && $only eq "*"} {
        check_result 0 "$grade $name: $count synchronizers, the design has $expected"
        continue
      }
      dict for {class entries} $classes {
        set times [lmap entry $entries { lindex $entry 0 }]
        set worst [lindex [lsort -real -index 0 $entries] 0]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        check_result 1 [format "%s %s on %s (%d): resolution time min %.1f ps at %s, mean %.1f ps" \
          $grade $name $class [llength $times] [lindex $worst 0] [lindex $worst 1] $mean]
        dict set rows $key $class $grade [list [llength $times] [lindex $worst 0] $mean [lindex $worst 1]]
      }
    }
    if {$found == 0} {
      check_result 0 "$grade: no synchronizer found"
    }
    dict set rows period $grade $period
  }

  # TABLE
  set complete 1
  foreach grade $grades {
    if {![dict exists $rows period $grade]} {
      set complete 0
    }
  }
  foreach {key name expected patterns rename} $groups {
    if {![dict exists $rows $key]} {
      set complete 0
      continue
    }
    dict for {class by_grade} [dict get $rows $key] {
      if {[dict size $by_grade] != [llength $grades]} {
        set complete 0
      }
    }
  }
  if {!$complete || $::check_failed > 0} {
    check_result 0 "table: not written, a grade or a group has no figures"
  } else {
    set path [check_setting CHECK_TABLE $::project_dir/build/tables/sync_resolution.rst]
    file mkdir [file dirname $path]
    set file [open $path w]
    puts $file ".. Generated by scripts/sync_resolution.tcl from the run $::check_run; do not edit."
    puts $file ""
    puts $file "========================="
    puts $file "Synchronizer resolution"
    puts $file "========================="
    puts $file ""
    puts $file "For each two-flop synchronizer, the time that its first stage has to"
    puts $file "resolve before the second stage samples it: the capture clock's period less"
    puts $file "the first stage's clock to Q, the path to the second stage, its setup and"
    puts $file "the skew between the two clock pins, with no clock uncertainty. Figures are"
    puts $file "in ps, at the slow corner (SS), for core_clk and the lane clocks at"
    puts $file [format "%g ps (DDR5-8000) and %g ps (DDR5-8800), mgmt_clk at 4000 ps in both. The" \
      [dict get $rows period 8000] [dict get $rows period 8800]]
    puts $file "last column names the first stage of the group's worst synchronizer."
    puts $file ""
    puts $file ".. list-table::"
    puts $file "   :header-rows: 1"
    puts $file ""
    set first_heading 1
    foreach heading {synchronizers clock count {DDR5-8000 min} {DDR5-8000 mean} {DDR5-8800 min} {DDR5-8800 mean} {worst, first stage}} {
      puts $file [format "   %s - %s" [expr {$first_heading ? "*" : " "}] $heading]
      set first_heading 0
    }
    foreach {key name expected patterns rename} $groups {
      dict for {class by_grade} [dict get $rows $key] {
        puts $file "   * - $name"
        puts $file "     - [expr {$class eq "lane_clk" ? "lane_clk_i" : $class}]"
        puts $file "     - [lindex [dict get $by_grade 8000] 0]"
        foreach grade $grades {
          lassign [dict get $by_grade $grade] count worst mean
          puts $file [format "     - %.1f" $worst]
          puts $file [format "     - %.1f" $mean]
        }
        puts $file "     - ``[lindex [dict get $by_grade 8800] 3]``"
      }
    }
    close $file
    check_result 1 "table: $path"
  }
}
