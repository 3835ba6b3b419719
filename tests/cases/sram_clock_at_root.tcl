# One SRAM's clock pin is moved from its clock buffer onto the net that
# leaves core_clk's clock multiplexer, so it sees the clock a whole tree
# earlier than the registers.
set block [ord::get_db_block]
set root [$block findInst u_core_clock_mux.u_select]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set macro $inst
    break
  }
}
if {$root eq "NULL" || $macro eq ""} {
  error "sram_clock_at_root: clock multiplexer or SRAM not found"
}
set root_net [[$root findITerm Y] getNet]
set clock [$macro findITerm clk]
$clock disconnect
$clock connect $root_net
puts "sram_clock_at_root: [$macro getName]/clk on [$root_net getName]"
