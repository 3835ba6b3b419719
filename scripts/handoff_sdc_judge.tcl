set directory [lindex $argv 0]
set sessions [lrange $argv 1 end]
set failed 0

# CHECK_SETUP REPORT
# A heading with a count, then one name a line; {kind names} for each heading.
proc read_report {report problems_name} {
  upvar $problems_name problems
  set blocks {}
  if {![file readable $report]} {
    lappend problems "no check_setup report"
    return $blocks
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set kind ""
  set expected 0
  foreach line $lines {
    if {$line eq ""} continue
    if {$expected > 0} {
      if {[regexp {^  (\S+)$} $line -> name]} {
        incr expected -1
        dict lappend blocks $kind $name
        continue
      }
      lappend problems "the report's $kind list ended with $expected names missing"
      set expected 0
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) (input|output) ports? missing set_(?:input|output)_delay\.$} $line -> count kind]} {
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      set kind endpoint
    } else {
      lappend problems "unparsed line in the report: $line"
      continue
    }
    if {[dict exists $blocks $kind]} {
      lappend problems "the report lists $kind twice"
    }
    dict set blocks $kind {}
    set expected $count
  }
  if {$expected > 0} {
    lappend problems "the report's $kind list ended with $expected names missing"
  }
  return $blocks
}

# SESSION LOG
proc judge {directory session} {
  set problems {}
  set log $directory/$session.log
  if {![file readable $log]} {
    return [list [list "no log"] {}]
  }
  set status $directory/$session.status
  if {![file readable $status]} {
    lappend problems "no exit status"
  } else {
    set file [open $status]
    set code [string trim [read $file]]
    close $file
    if {$code ne "0"} {
      lappend problems "the session exited with $code"
    }
  }

  set file [open $log]
  set lines [split [read $file] \n]
  close $file
  set step ""
  set inputs {}
  set ends {}
  set ports {}
  set ended 0
  foreach line $lines {
    if {$line eq ""} continue
    if {[regexp {^handoff-sdc-check: step (\S+)$} $line -> step]} continue
    if {[regexp {^handoff-sdc-check: ports (\d+) inputs (\d+) outputs$} $line -> input_count output_count]} {
      set ports [list $input_count $output_count]
      continue
    }
    if {[regexp {^handoff-sdc-check: input (\S+) (bounded|unreached|unconstrained) \d+ bounded \d+ blocked \d+ unconstrained$} $line -> name verdict]} {
      dict set inputs $name $verdict
      continue
    }
    if {[regexp {^handoff-sdc-check: endpoint (\S+) (bounded|unconstrained)$} $line -> name verdict]} {
      dict set ends $name $verdict
      continue
    }
    if {$line eq "handoff-sdc-check: end"} {
      set ended 1
      continue
    }

    # The kit's views report what they hold and the libraries warn about
    # their own tables; nothing else may speak.
    if {$step eq "technology" && [regexp {^\[INFO ODB-\d+\] } $line]} continue
    if {$step eq "libraries" && [regexp {^\[WARNING STA-\d+\] \S+\.lib(?:\.gz)? line \d+, } $line]} continue
    lappend problems "$step: $line"
  }
  if {!$ended} {
    lappend problems "the session did not finish"
  }
  if {![llength $ports]} {
    lappend problems "no port count"
  }

  # An input without an input delay passes only when a set_max_delay bounds
  # every path from it that ends at a check.
  set blocks [read_report $directory/$session.setup problems]
  set figures {bounded 0 unreached 0}
  set failing {}
  set listed [expr {[dict exists $blocks input] ? [dict get $blocks input] : {}}]
  foreach name $listed {
    if {![dict exists $inputs $name]} {
      lappend problems "$name: no paths looked up"
      continue
    }
    set verdict [dict get $inputs $name]
    if {$verdict eq "unconstrained"} {
      lappend failing $name
    } else {
      dict incr figures $verdict
    }
  }
  if {[dict size $inputs] != [llength $listed]} {
    lappend problems "paths looked up for [dict size $inputs] inputs, the report lists [llength $listed]"
  }
  set outputs [expr {[dict exists $blocks output] ? [dict get $blocks output] : {}}]

  # An endpoint that check_setup lists passes only when a set_max_delay
  # bounds it.
  set endpoints [expr {[dict exists $blocks endpoint] ? [dict get $blocks endpoint] : {}}]
  set bounded_ends 0
  set open_ends {}
  foreach name $endpoints {
    if {![dict exists $ends $name]} {
      lappend problems "$name: endpoint not looked up"
    } elseif {[dict get $ends $name] eq "bounded"} {
      incr bounded_ends
    } else {
      lappend open_ends $name
    }
  }
  if {[dict size $ends] != [llength $endpoints]} {
    lappend problems "[dict size $ends] endpoints looked up, the report lists [llength $endpoints]"
  }
  foreach {label names} [list "inputs without input delay or exception" $failing "outputs without output delay" $outputs \
    "endpoints without a check or bound" $open_ends] {
    if {[llength $names]} {
      set shown [lrange $names 0 4]
      if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
      }
      lappend problems "[llength $names] $label: [join $shown {, }]"
    }
  }

  set file [open $directory/$session.unconstrained w]
  foreach name $failing {
    puts $file "input\t$name"
  }
  foreach name $outputs {
    puts $file "output\t$name"
  }
  foreach name $open_ends {
    puts $file "endpoint\t$name"
  }
  close $file

  if {[llength $ports]} {
    set counts [format "%d inputs, %d outputs: %d inputs and %d outputs unconstrained;\
      %d inputs without input delay bounded by set_max_delay, %d reaching no check;\
      %d endpoints without a check: %d bounded by set_max_delay, %d unconstrained" \
      {*}$ports [llength $failing] [llength $outputs] [dict get $figures bounded] [dict get $figures unreached] \
      [llength $endpoints] $bounded_ends [llength $open_ends]]
  } else {
    set counts "no figures"
  }
  list $problems $counts
}

# A session is named MODE_CORNER or MODE_GRADE_CORNER.
foreach session $sessions {
  set words [split $session _]
  set corner [lindex $words end]
  set mode [join [lrange $words 0 end-1]]
  lassign [judge $directory $session] problems counts
  if {[llength $problems]} {
    incr failed
    puts "handoff-sdc-check: FAIL $mode $corner: $counts"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  and [expr {[llength $problems] - 20}] more, see $directory/$session.log"
    }
  } else {
    puts "handoff-sdc-check: PASS $mode $corner: $counts"
  }
}

if {$failed || ![llength $sessions]} {
  puts "handoff-sdc-check: failed"
  exit 1
}
puts "handoff-sdc-check: passed"
