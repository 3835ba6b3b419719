# Bit 2 of lane 5's write pointer no longer reaches the core's synchronizer.
set block [ord::get_db_block]
set sync [$block findInst {g_lane\[5\].u_eb_read.u_write_sync.meta\[2\]$_DFF_P_}]
if {$sync eq "NULL"} {
  error "gray_bit_cut: no synchronizer flip-flop for bit 2 of lane 5"
}
[$sync findITerm D] disconnect
