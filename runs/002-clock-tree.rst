===============================
002 Clock trees and SRAM clocks
===============================

Three runs of the clock tree stage, each timed after repair with the
constraints read again on the built tree (the layout tool's own tree report; slow
corner).

In the first run the SRAM clock pins were taken off before the tree and put
back on the nearest leaf net that we found by walking the tree from the core
clock multiplexer. The tree builder had copied that multiplexer 15 times,
so the walk saw only one copy's branch, and all SRAMs landed on leaves up to
347 um away::

    clock tree: u_tracker.g_buffer\[1\]...u_copy.u_macro on clknet_leaf_92__026238_, driver 346.7 um away
    [INFO LPN-0116] The worst path runs from u_patrol.g_map\[1\].u_map.u_macro/clk ... slack -1068.517
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 20025 buffers

The second run kept the multiplexer whole (``-no_gate_clones``), moved it to
the centre of its sinks and gave each SRAM its own buffer beside its clock
pin, driven from the level above the nearest register leaf. Setup then met,
but the tree reached 166 ps of slew at some registers: the lane and tracker
regions keep every other cell out, so the tree's buffers for the tracker's
gated branches stood outside the region, far from their registers.

The third run drops the regions once the cells are placed. The lane trees
then stand in their slices (10 of about 260 tree cells just outside), and
the core tree is balanced tightly.

===========================  ==============  ==============  ==============
core_clk, slow corner        run 1           run 2           run 3
===========================  ==============  ==============  ==============
latency (tree builder)       352 to 396 ps   319 to 393 ps   322 to 349 ps
skew (tree builder)          43.8 ps         73.5 ps         26.8 ps
largest slew at a register   91.7 ps         165.6 ps        55.5 ps
setup after repair           -1068 ps        +22.8 ps        +30.9 ps
hold buffers                 20,025 (cap)    8,530           6,524
design area                  27,790 um2      27,757 um2      28,291 um2
===========================  ==============  ==============  ==============

The skew that the timer reports is larger than the tree builder's (103 ps
in run 3 at the slow corner), since it counts the clock gates and the
derates of 5% on both edges. Shift mode was not timed in these runs, and
the lane trees' latency was left at about 120 ps; run 006 deals with that.
None of these settings was committed on its own; run 3's state is part of
commit 1e3e519.
