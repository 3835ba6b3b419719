# Deliberate bad input for the equivalence proof of the final netlist (make equiv-final-bad-gate): the
# last two-input AND, OR, NAND or NOR gate ahead of the tracker's fe_req_valid[0] register becomes its
# dual (AND and OR, NAND and NOR), in a copy of the final database. Unlike the XOR case its cone holds
# no parity tree, so the proof should end with a counterexample. BAD_IN is the final database, BAD_OUT
# the copy to write.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set register {u_tracker.fe_req_valid[0]$_DFF_P_}
set inst [$block findInst $register]
if {$inst eq "NULL"} { puts "equiv_gate_swap: no register $register"; exit 1 }
set net [[$inst findITerm D] getNet]
array set dual {AND2 OR2 OR2 AND2 NAND2 NOR2 NOR2 NAND2}

# Walk back from the register's data input through single-input cells (hold and repair buffers,
# inverters) to the first two-input gate, and swap it for its dual of the same drive and threshold.
for {set step 0} {$step < 20} {incr step} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { puts "equiv_gate_swap: net [$net getName] has no cell driver"; exit 1 }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[regexp {^(AND2|OR2|NAND2|NOR2)(x.*)$} $master -> kind drive]} {
    set new [$db findMaster $dual($kind)$drive]
    if {$new eq "NULL"} { puts "equiv_gate_swap: no master $dual($kind)$drive"; exit 1 }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    puts "swap [$cell getName] $master -> [$new getName] (inputs [join $inputs {, }]; output [[$driver getNet] getName] to $register D)"
    $cell swapMaster $new
    write_db $::env(BAD_OUT)
    exit 0
  }
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  if {[llength $inputs] != 1} { puts "equiv_gate_swap: reached $master with [llength $inputs] inputs before a two-input gate"; exit 1 }
  set net [lindex $inputs 0]
}
puts "equiv_gate_swap: no two-input gate within 20 cells"
exit 1
