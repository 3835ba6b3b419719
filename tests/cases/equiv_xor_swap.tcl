# Deliberate bad input for the equivalence proof of the final netlist (make equiv-final-bad): one XOR
# gate ahead of the S1 syndrome register of a decoder becomes an XNOR, so that register's next state is
# inverted, in a copy of the final database. BAD_IN is the final database, BAD_OUT the copy to write.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set register {g_subchannel[0].u_read_path.g_codeword[0].u_decoder.syndrome1_q[4]$_DFF_P_}
set inst [$block findInst $register]
if {$inst eq "NULL"} { puts "equiv_xor_swap: no register $register"; exit 1 }
set net [[$inst findITerm D] getNet]
# Walk back from the register's data input through single-input cells (hold and repair buffers) to the
# first XOR or XNOR gate, and swap it for its complement of the same drive.
for {set step 0} {$step < 20} {incr step} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { puts "equiv_xor_swap: net [$net getName] has no cell driver"; exit 1 }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[regexp {^(XOR2|XNOR2)(.*)$} $master -> kind drive]} {
    set other [expr {$kind eq "XOR2" ? "XNOR2" : "XOR2"}]
    set new [$db findMaster $other$drive]
    if {$new eq "NULL"} { puts "equiv_xor_swap: no master $other$drive"; exit 1 }
    puts "swap [$cell getName] $master -> [$new getName]"
    $cell swapMaster $new
    write_db $::env(BAD_OUT)
    exit 0
  }
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  if {[llength $inputs] != 1} { puts "equiv_xor_swap: reached $master with [llength $inputs] inputs before an XOR"; exit 1 }
  set net [lindex $inputs 0]
}
puts "equiv_xor_swap: no XOR within 20 cells"
exit 1
