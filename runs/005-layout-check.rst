=====================================
005 First sign-off of the layout
=====================================

The layout checks of the sign-off (slack, clocks, electrical, sdc,
constrained, exceptions, placement, macros, grid, routing) ran on run 004's
DEF. Placement, grid, macros and routing passed. Three kinds of failure
came out::

    fail slew/func/SS: 10 pins over; worst rebuffer3923/A 0.3276 ns (at most 0.32)
    fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[10], ...
    fail hold/shift/SS: -0.20615 ns, g_lane[14].u_lane_rx.write_gray[2]$_DFF_P_/QN to
         g_lane[14].u_eb_read.u_write_sync.meta[2]$_DFF_P_/D; 829 of 50575 endpoints miss
    fail output_hold/shift/FF: -0.008657 ns, u_mgmt_bridge.mgmt_rdata[29]$_DFFE_PP_/QN to mgmt_rdata[29]

The slew misses are on one buffer tree whose extracted wires end 2% over
the Liberty limit that repair had aimed at exactly. The scan ports reach the
chains only after port buffering ran, so they had no buffer. The shift-mode
hold misses come from the trees: in shift mode scan_clk drives every tree
through its multiplexer, and the lane and management trees were about
200 ps shorter than the core tree, so their registers launched too early
for the functional crossings into the core and for the register port's
outputs. The path above shows 0.248 ns at the lane register's clock pin and
0.520 ns at the core synchronizer's.

Run 006 holds the fixes. We stopped this run after 57 minutes, with the
clocks, sdc, constrained and exceptions checks still in their
single-threaded audits (about 1,000 of 2,665 ports done), so those four
went unreported here. The early run (001) had passed sdc, constrained and
exceptions on the placement.
