=========================================
010 LVT clock trees and the ECO stage
=========================================

Run 009 left core_clk's latest register 366.6 ps after its pin at SS and
nine lane trees at 350.3 to 355.5 ps, against the 350 ps limit. The tree
builder had used RVT buffers, and the clock gates were RVT. This run (commit
3515845) swaps every tree buffer and clock gate for its LVT twin right after
the tree is built, and caps the lane trees' delay chains at a mean arrival
of 320 ps on placement estimates. It is also the first run with a buffer
between each scan output's gate and its port, and with the ECO stage on the
routed database.

The ECO stage found one end under zero on the extracted wires, in shift
mode at SS, and mended it with 116 hold buffers and 111 resized cells; 400
nets were routed again, with no router violation left::

    eco: 1 ends under the margins (setup 0 ps, hold 0 ps)
    0 | -3.995 | g_lane\[6\].u_lane_rx.u_read_sync.meta\[3\]$_DFF_P_/D
    eco: 227 cells added, resized or moved, 400 nets routed again
    eco: 0 ends under zero slack after the repair

The whole sign-off started on this layout and was stopped after 56 minutes,
once the project's Gray-bus check had failed (below). By then 19 checks had
passed and none had failed: structure and crossings with the new entries,
electrical with every port buffered, slack (setup +47.2 ps at SS, hold
+12.3 ps at FF in both modes), lvs, equiv, power, ir, bench, coverage,
macros and routing. gatesim, mutants, rtl, drc, clocks, sdc, constrained
and exceptions had not reported.

=====================================  ===================  ===================
item                                   run 009              run 010
=====================================  ===================  ===================
core_clk insertion / skew, SS          366.6 / 50.4 ps      326.2 / 37.4 ps
lane insertion, worst lane, SS         355.5 ps             309.2 ps
setup func SS (sign-off)               +45.8 ps             +47.2 ps
hold func FF / shift FF (sign-off)     +10.1 / +7.8 ps      +12.3 / +12.3 ps
Gray-bus spread, worst, SS             not measured         172.1 ps
global-route overflow                  --                   19 tracks
design area                            29,453 um2 (55%)     29,561 um2 (55%)
=====================================  ===================  ===================

Clock figures are the project's clock-tree script on the flow's extracted
wires; the run 009 ones used the sign-off's parasitics.

The Gray-bus check failed on three read pointers at SS: lane 13 had 172.1
ps of spread and lane 11 155.4 ps, against 150 ps, and lane 6 144.9 ps::

    read.13.0  363.9  g_lane[13].u_eb_read.read_gray[0] to g_lane[13].u_lane_rx.u_read_sync.meta[0]/D
    read.13.3  191.8  g_lane[13].u_eb_read.read_gray[3] to g_lane[13].u_lane_rx.u_read_sync.meta[3]/D

Hold repair in shift mode had padded some bits of these buses and not
others. A synchronizer's first stage is out of the chains and nothing it
holds reaches a scan input, so its hold in shift mode is not a shift path.
The shift constraints now set it false (run 011).
