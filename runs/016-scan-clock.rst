================================
016 Scan clock and hold cells
================================

Release 1.0 routed 105,860 standard cells, of which 10,613 were hold cells,
and took 102.67 mW in the workload. Run 016 rebuilds the layout with one
scan_clk tree, the shift-mode balance moved from the functional roots into
that tree, the chains stitched again after the clock tree, and no hold
repair on the global routes. It is the development build of release 1.1:
its figures are the flow's reports, the project's tables on the sign-off's
parasitics (``make hold-cell-table``, ``make power-groups``) and a sign-off
run of placement, routing, parasitics, slack and power with ``--record``.

Before: release 1.0
-------------------

Hold cells are classed by the end that their chain feeds. Each end is timed
in both modes at SS and FF, each mode with its own case analysis
(``scan_en`` and ``scan_mode`` at 0 in functional mode, at 1 in shift mode),
on run 014's sign-off parasitics, and the scene with the least slack is the
one whose repair the chain was built for. Run 012's table had read the
functional constraints without the case analysis on ``scan_en``. That did not
explain its functional share of scan inputs: the kit's SDFHx1 has an
unconditional hold check on SI, which functional mode times as well, and for
3,874 of those cells the functional and shift slacks lie within 0.5 ps.

============================  =======  =======  ========  ========  ======
end (release 1.0)             func SS  func FF  shift SS  shift FF  total
============================  =======  =======  ========  ========  ======
port registers behind inputs  0        36       46        2,742     2,824
scan inputs                   0        2,008    0         1,908     3,916
same-domain register pairs    0        63       0         40        103
crossings timed in shift      0        0        0         2,954     2,954
SRAM input pins               0        273      0         500       773
output ports                  0        0        0         43        43
total                         0        2,380    46        8,187     10,613
============================  =======  =======  ========  ========  ======

Causes, read from the worst paths of each class:

* scan_clk reached the 22 multiplexers at 528 to 554 ps (SS) over branches
  padded to the latest, and the lane and management roots carried 164
  buffers of shift balance. The registers were clocked 800 to 847 ps after
  the pin at SS, and 382 to 428 ps at FF, with nothing shared after the input
  buffer. The 5% derates on that latency opened hold on every crossing timed
  in shift.
* An input's delay counts from the clock at its reference pin, a register
  near scan_clk's mean arrival, and the timer gives that pin's clock path no
  common-path credit against the capturing register's. The derates thus
  apply to the whole insertion on both sides, about 40 ps at FF.
* The chains were stitched by location before the clock trees existed, so a
  scan input was often clocked later than its predecessor, or on a leaf
  whose path split from its own near the root.

After: run 016
--------------

* scan_clk has one tree (implementation plan, Clock trees, As built): the
  input buffer at the pin is its root and taps the core and management
  multiplexers; a trunk of BUFx12f runs east and west along the south edge,
  one buffer every 60 um; each lane multiplexer taps the nearest trunk
  buffer, and the tap is padded at the multiplexer until the lane's
  registers are clocked within 10 ps of its read side's core registers at SS
  on placement estimates. The functional roots carry no padding.
* Each chain segment between lockup latches is stitched again after the
  tree, with the same flops, leaf net by leaf net from the latest mean
  arrival to the earliest. The chains keep their lengths (1,005 to 1,006),
  their lockup latches and their domain order; the scan-shift simulation
  passes all 24. Late links (a scan input clocked more than 2 ps after its
  predecessor) fell from 3,334 to 438, and the chains' links from 104.6 mm
  to 99.0 mm::

    scan order: 87 segments stitched again, late links 3334 before and 438 after, 104574 um of links before and 99007 um after, 37 buffers removed

* With the tree and the new chain order, the largest class was the port
  registers (2,872 cells, then crossings 1,527 and SRAM inputs 1,134, of
  6,045, on the flow's own extraction). Their ends had a median of 39 ps of hold slack with the cells in
  place: the cells had been placed on the global routes, whose estimates clock
  the latest core register at 219.3 ps at FF against 188.0 ps once
  extracted. Hold is now repaired in the clock tree stage, on placement
  estimates within 5 ps of extraction, and in the ECO stage on the extracted
  routes, not on the global routes. The ECO stage found 38 ends under its
  3 ps margin and repaired them::

    eco: 38 ends under the margins (setup 0 ps, hold 3 ps)
    eco: 2026 cells added, resized or moved, 3859 nets routed again
    eco: 0 ends under zero slack after the repair

============================  =======  =======  ========  ========  ======
end (run 016)                 func SS  func FF  shift SS  shift FF  total
============================  =======  =======  ========  ========  ======
port registers behind inputs  0        0        0         1,804     1,804
scan inputs                   0        86       0         40        126
same-domain register pairs    0        36       0         13        49
crossings timed in shift      0        0        0         821       821
SRAM input pins               0        302      0         363       665
output ports                  0        0        0         0         0
total                         0        424      0         3,041     3,465
============================  =======  =======  ========  ========  ======

Repair also resized 1,010 port input buffers into hold delay cells in place
(390 in release 1.0); the table does not count them.

The port registers remain the largest class. Their cause is the second one
above, which the tree reduces but cannot remove: with no common-path credit
the pessimism follows the total scan_clk insertion, now about 300 ps at SS
and 180 ps at FF.

==============================================  ==============  ==============
scan_clk, shift mode (ps)                       release 1.0     run 016
==============================================  ==============  ==============
scan input of the core multiplexer, SS / FF     553.9 / 270.7   50.4 / 31.2
scan inputs of the lane multiplexers, SS        528.2 to 548.3  201.5 to 219.9
registers' mean arrival by multiplexer, SS      800.5 to 846.9  294.7 to 316.0
registers' mean arrival by multiplexer, FF      381.7 to 428.1  168.3 to 189.7
lane_clk insertion, functional, SS              284.9 to 309.1  100.9 to 110.8
==============================================  ==============  ==============

The scan_clk figures are the project's scan-clock check
(``scripts/scan_clock_report.tcl``) on release 1.0's sign-off parasitics and
on run 016's own extraction; the lane insertion is the clock-tree check.

Power in the workload (sign-off power, TT, ``make power-groups``):

===================  ===========  =========
group (mW)           release 1.0  run 016
===================  ===========  =========
clock network        9.445        9.231
  tree buffers       8.970        8.965
  root delay chains  0.228        0
  scan_clk tree      0.000        0.000
registers            24.647       24.550
combinational logic  9.265        9.086
hold cells           1.129        0.395
SRAMs                58.186       58.186
total                102.672      101.447
===================  ===========  =========

=======================================  ================  ================
item                                     release 1.0       run 016
=======================================  ================  ================
hold cells                               10,613            3,465
standard cells                           105,860           98,596
utilization placed / final               51.6% / 53.8%     51.6% / 52.8%
setup, func, SS (sign-off)               +36.7 ps          +50.0 ps
hold, func, FF (sign-off)                +4.8 ps           +6.5 ps
hold, shift, FF (sign-off)               +1.5 ps           +6.5 ps
power in the workload                    102.67 mW         101.45 mW
=======================================  ================  ================

Unchecked here
--------------

* Run 016 ran only placement, routing, parasitics, slack and power of the
  sign-off; the whole sign-off is run 017, from a clean checkout.
* The floorplan check traces the chains on the placed layout, before they
  are stitched again; the final chains are checked by the scan-shift
  simulation of the final netlist.
* The tap padding balances the lanes to their read side on placement
  estimates; on the extracted layout the lanes' register means lie between
  17.3 ps before and 1.4 ps after the core's mean at SS (312.0 ps).
* In shift mode the timer passes no edge through a clock gate whose scan
  enable is held at 1, so the flow's hold repair does not see the registers
  behind the core's clock gates in that mode (8,693 of the core's 19,365 in
  the scan-clock check on release 1.0, run with the case analysis on
  ``scan_en`` held). Sign-off times them.
