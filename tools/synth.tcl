set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, three thresholds; the macros come last so that the first cell library sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_wire_rc -signal -layer M3

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that the
# sign-off RTL check and the equivalence proof pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# SOURCES
set rtl_options [list -top $::env(DESIGN_NAME)]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach folder $::env(SYNTH_INCLUDE_DIRS) {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_cell_usage -flat > $::env(SYNTH_OUT_DIR)/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $::env(SYNTH_OUT_DIR)/paths.rpt
write_register_record -flat $::env(SYNTH_OUT_DIR)/registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)

# ARRAY NAMES
# The sign-off's RTL reader takes a register array of two or more unpacked
# dimensions as a memory over its first index, and names each bit by that index
# and one count over the rest, packed as SystemVerilog packs an unpacked array:
# the first element in the highest bits, so that counter[1][0][0][15] of
# logic [15:0] counter [2][4][11] is counter[1][703]. Synthesis names each
# element (counter[1][0][0][15]); such flip-flops are renamed here to the
# reader's names, so that the RTL check pairs them by name. The sizes come from
# the register record, which lists every bit of the source, kept or removed.
proc array_names {record netlist map_file} {
  set sizes [dict create]
  set kept {}
  set f [open $record r]
  while {[gets $f line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line "\t"] source fate instance
    if {![regexp {^(.*[^\]])((?:\[[0-9]+\]){3,})$} $source -> base indexes]} continue
    set list [regexp -all -inline {[0-9]+} $indexes]
    if {[dict exists $sizes $base]} {
      set old [dict get $sizes $base]
      if {[llength $old] != [llength $list]} {
        error "array names: $base has bits of [llength $old] and [llength $list] indexes"
      }
      set new {}
      foreach a $old b $list { lappend new [expr {max($a, $b + 1)}] }
      dict set sizes $base $new
    } else {
      set new {}
      foreach b $list { lappend new [expr {$b + 1}] }
      dict set sizes $base $new
    }
    if {$fate eq "kept"} {
      if {[string first "$source\$" $instance] != 0} {
        error "array names: the flip-flop of $source is named $instance"
      }
      lappend kept $base $list [string range $instance [string length $source] end]
    }
  }
  close $f
  set pairs {}
  set map [open $map_file w]
  puts $map "# Flip-flops renamed after synthesis to the RTL reader's names (tools/synth.tcl, ARRAY NAMES)."
  puts $map "# netlist name by element\tname in the netlist"
  foreach {base list suffix} $kept {
    set dims [dict get $sizes $base]
    # The first index stays; the rest count in rows of the last index (the bit).
    set rows [lrange $dims 1 end-1]
    set row 0
    set count 1
    foreach size $rows index [lrange $list 1 end-1] {
      set row [expr {$row * $size + $index}]
      set count [expr {$count * $size}]
    }
    set width [lindex $dims end]
    set bit [expr {($count - 1 - $row) * $width + [lindex $list end]}]
    set old "$base[join [lmap i $list {string cat {[} $i {]}}] {}]"
    set new "$base\[[lindex $list 0]\]\[$bit\]"
    lappend pairs "$old$suffix" "$new$suffix"
    puts $map "$old$suffix\t$new$suffix"
  }
  close $map
  # One pass over the netlist's cell lines ("  CELL \\NAME  ("): each renamed flip-flop must be found
  # once, and no new name may be taken already.
  set rename [dict create {*}$pairs]
  set f [open $netlist r]
  set lines [split [read $f] "\n"]
  close $f
  set names [dict create]
  set found 0
  set out {}
  foreach line $lines {
    if {[regexp {^(\s+\S+ \\)(\S+)( +\($)} $line -> head name tail]} {
      if {[dict exists $rename $name]} {
        set name [dict get $rename $name]
        set line "$head$name$tail"
        incr found
      }
      if {[dict exists $names $name]} { error "array names: two cells are named $name" }
      dict set names $name 1
    }
    lappend out $line
  }
  if {$found != [dict size $rename]} {
    error "array names: [dict size $rename] flip-flops to rename, $found found in the netlist"
  }
  set f [open $netlist w]
  puts -nonewline $f [join $out "\n"]
  close $f
  puts "array names: [expr {[llength $pairs] / 2}] flip-flops renamed in [dict size $sizes] arrays"
}
array_names $::env(SYNTH_OUT_DIR)/registers.tsv $::env(SYNTH_NETLIST) $::env(SYNTH_OUT_DIR)/array_names.tsv

# A run that writes its inner stages for the equivalence proof (make equiv) gives
# the renamed flip-flops their new names in the stages' register list too, so
# that the proof's guide leads to them.
proc ladder_names {ladder map_file} {
  set rename [dict create]
  set f [open $map_file r]
  while {[gets $f line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    dict set rename {*}[split $line "\t"]
  }
  close $f
  set f [open $ladder r]
  set lines [split [read $f] "\n"]
  close $f
  set found 0
  set out {}
  foreach line $lines {
    set fields [split $line "\t"]
    if {[llength $fields] > 2 && [dict exists $rename [lindex $fields 2]]} {
      lset fields 2 [dict get $rename [lindex $fields 2]]
      set line [join $fields "\t"]
      incr found
    }
    lappend out $line
  }
  if {$found != [dict size $rename]} {
    error "array names: [dict size $rename] flip-flops to rename, $found found in $ladder"
  }
  set f [open $ladder w]
  puts -nonewline $f [join $out "\n"]
  close $f
}
if {[file exists $::env(SYNTH_OUT_DIR)/stages/ladder.txt]} {
  ladder_names $::env(SYNTH_OUT_DIR)/stages/ladder.txt $::env(SYNTH_OUT_DIR)/array_names.tsv
}
