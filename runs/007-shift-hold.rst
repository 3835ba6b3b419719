============================================
007 Scan clock balance and shift-mode repair
============================================

Run 006 left shift-mode hold misses at the far lanes' inputs, slew misses on
the scan_en tree and 14 scan ports without their buffer. This run holds the
fixes, in four steps that each went through the flow and the sign-off's
slack, electrical and routing checks.

First, each multiplexer's scan input got a buffer chain until scan_clk
arrived there within 10 ps of the latest, at the clock tree stage and again
on the global routes; repair keeps that way as it stands. scan_en and
scan_mode are repaired with their case lifted, and the scan port buffers are
kept from repair. Slew and port buffers then passed, and the worst shift
hold went from -242 ps to -101 ps (sign-off, slow corner)::

    fail hold/shift/SS: -0.10058 ns (at least 0), phy_rd_data[340] to
         g_lane[10].u_lane_rx.pin_data_q[20]$_DFF_P_/D; 830 of 50575 endpoints miss

The remaining misses were no longer skew between trees: 700 ps of shift
latency on both sides, with 5% derates early and late and no common path
after the scan_clk input buffer, leave about 60 ps of pessimism that the
port and crossing paths cannot cover. So the flow now repairs hold in shift
mode as well: its functional constraints get a mode of their own, the shift
constraints a second mode with a slow and a fast scene, and setup and hold
repair see all four scenes. Timed this way, the flow's own numbers on the
global routes came within 1 ps of the sign-off's (-99.6 ps, 820 endpoints,
against -100.6 ps, 830 endpoints).

The first full sign-off run on the layout of step one was stopped after 16
minutes: the synthesis tool could not read the final netlist, because the
delay chains gave a cell and a net one name (``clock_delay_0_0``), which
failed rtl, structure, crossings and equiv. The chains' nets are now named
apart. lvs, design, grid, placement and size had passed on that layout.

==========================  =======================  =======================
item                        run 006                  run 007
==========================  =======================  =======================
hold func, slow / fast      +13.0 / +6.2 ps          +30.7 / +6.0 ps
hold shift, slow / fast     -242 / -116 ps (s/o)     +29.4 / +6.0 ps
setup func, slow / fast     +40.5 / +234.7 ps        +46.2 / +226.7 ps
scan_clk at multiplexers    175 to 400 ps            320 to 380 ps (flow)
slew misses (sign-off)      76 pins                  0
global-route overflow       18 tracks                15 tracks
router violations           0                        0
standard cells              105,209                  115,853
hold buffers                10,490                   20,846
design area                 28,772 um2 (54%)         29,673 um2 (55%)
==========================  =======================  =======================

Slacks are the flow's on extracted wires unless marked s/o (sign-off). Half
the hold buffers come from shift mode. The stages took 2:49 (clock tree),
1:13 (global route), 0:26 (detailed route) and 0:41 (final report) minutes.
The sign-off's slack, electrical and routing checks passed on this layout
(setup +50 ps, hold +2 ps); its structure check failed only on the 64
lockup latches, which no [[allow]] entry lists.

When the RTL changed (the tracker's request-credit register), the layout ran
again from synthesis, and two scan inputs then missed shift hold at the fast
corner by 6.6 and 1.2 ps on the extracted wires, after meeting it by 15 ps on
the global routes. Each scan input now gets two more buffers after the hold
repair on the global routes, which left shift hold at +3.8 ps.
