set ::check_passed 0
set ::check_failed 0

proc check_result {verdict text} {
  if {$verdict} {
    incr ::check_passed
    puts "$::check_name: PASS $text"
  } else {
    incr ::check_failed
    puts "$::check_name: FAIL $text"
  }
}

proc check_note {text} {
  puts "$::check_name: note: $text"
}

# A check with no item passed fails as well.
proc check_summary {} {
  puts "$::check_name: $::check_passed passed, $::check_failed failed"
  exit [expr {$::check_failed > 0 || $::check_passed == 0}]
}

# Runs a check's body; an error anywhere in it counts as a failed item.
proc check_run {body} {
  if {[catch {uplevel #0 $body} message]} {
    check_result 0 "the check stopped: [lindex [split $message \n] 0]"
  }
  check_summary
}

proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_limit {name default} {
  set value [check_setting $name $default]
  if {![string is double -strict $value]} {
    error "$name is not a number: $value"
  }
  return $value
}

# LAYOUT
set ::project_dir [file normalize [file join [file dirname [info script]] ..]]
set ::platform_dir [check_setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set ::check_out [file normalize [check_setting CHECK_OUT $::project_dir/build/checks]]
set ::check_layout [file normalize [check_setting CHECK_DEF $::project_dir/build/flow/results/asap7/scrb/g8800/6_final.def]]
set ::check_run [check_setting CHECK_RUN \
  [file tail [file dirname $::check_layout]]/[file rootname [file tail $::check_layout]]]
set ::check_macros {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

proc check_read_layout {} {
  if {![file readable $::check_layout]} {
    error "cannot read the layout $::check_layout"
  }
  if {[file extension $::check_layout] eq ".odb"} {
    read_db $::check_layout
  } else {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::check_macros {
      read_lef $::platform_dir/lef/$macro.lef
    }
    read_def $::check_layout
  }

  # A layout edit, for the cases that must fail.
  set edit [check_setting CHECK_EDIT ""]
  if {$edit ne ""} {
    set ::check_edit $edit
    source $edit
  }
}
