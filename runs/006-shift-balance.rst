==========================================
006 Trees balanced for shift, port buffers
==========================================

This run holds the fixes for what run 005 found, from placement on.

Each scan port gets a buffer beside its pin once the chains are stitched.
Repair aims 10% under the slew and load limits. After the trees are built,
each lane tree and the management tree get a chain of BUFx2 cells at their
root until their mean latency at the slow corner reaches the core tree's, so
that in shift mode, where scan_clk drives all trees, the domains are
launched and captured together::

    clock tree: lane_clk_0 delayed by 9 buffers, mean latency 323.6 against 321.7 at the slow corner
    clock tree: lane_clk_13 delayed by 9 buffers, mean latency 317.1 against 321.7 at the slow corner
    clock tree: mgmt_clk delayed by 8 buffers, mean latency 313.0 against 321.7 at the slow corner

The chains are kept from repair by dont_touch. The functional crossings are
bounded with latency ignored, and the PHY read inputs count from their lane
clock's mean arrival, so the longer lane trees change no functional budget.

==========================  ==================  ==================
item (final, extracted)     run 004             run 006
==========================  ==================  ==================
setup, slow / fast          +37.2 / +228.3 ps   +40.5 / +234.7 ps
hold, slow / fast           +16.8 / +9.6 ps     +13.0 / +6.2 ps
core_clk latency, slow      267 to 373 ps       271 to 376 ps
lane_clk_0 latency, slow    91 to 120 ps        294 to 351 ps
mgmt_clk latency, slow      110 to 138 ps       287 to 341 ps
global-route overflow       11 tracks           18 tracks
router violations           0                   0
standard cells              --                  105,209
hold buffers                --                  10,490
design area                 28,842 um2 (54%)    28,772 um2 (54%)
==========================  ==================  ==================

Latencies are the timer's at the registers with the 5% derates, so the
spread includes those. The standard cells exclude 5,253 taps and 162,654
fill and decap cells; 1,063 are clock tree buffers and 188 delay-chain
buffers. Timing in the flow covers functional mode only.

The sign-off's slack, electrical and routing checks on this layout (the
clocks check was stopped with the audits) showed that the fixes were
incomplete::

    fail hold/shift/SS: -0.24172 ns (at least 0), phy_rd_data[61] to
         g_lane[1].u_lane_rx.pin_data_q[29]$_DFF_P_/D; 739 of 50575 endpoints miss
    fail slew/func/SS: 76 pins over; worst rebuffer3926/A 0.3783 ns (at most 0.32)
    fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[10], ...

The register port's output hold and the crossings passed. The remaining
shift misses now sit at the lane inputs of the far lanes: scan_clk itself
reached the multiplexers between 175 and 400 ps at the slow corner, since it
runs from its pin at the centre to both ends of the edge. The slew misses
are all on the scan_en tree (an INVx1 driving nine inverters), which repair
leaves alone because scan_en is held by case analysis. Repair had also
removed 14 of the 48 scan port buffers. Run 007 holds these fixes.
