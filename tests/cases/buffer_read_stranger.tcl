# A capture register of lane 4 takes its bit straight from the lane's pin
# register instead of a buffer entry.
set block [ord::get_db_block]
set capture [$block findInst {g_lane\[4\].u_eb_read.capture_data\[7\]$_DFF_P_}]
set pin_register [$block findInst {g_lane\[4\].u_lane_rx.pin_data_q\[7\]$_DFF_P_}]
if {$capture eq "NULL" || $pin_register eq "NULL"} {
  error "buffer_read_stranger: registers of lane 4 not found"
}
set data [$capture findITerm D]
$data disconnect
$data connect [[$pin_register findITerm QN] getNet]
