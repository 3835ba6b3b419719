=================================================
028 Release 2.2's layout from the patched RTL
=================================================

Release 2.1 carried the training's lower bound (design review, D6) as a
metal-only ECO on the 2.0 layout and missed setup at DDR5-8800 by 28.0 ps
(run 027). A second RTL change was then needed: after a lane reset, a read
sampled at RL 0 was walked at once, and its fill met on the buffer macro the
redirect of a WR sampled before the reset with the old RL. The fill won the
macro's one write port, so the redirect was lost and a copy wrote the line
from before the WR to S with valid check symbols (design review, D7). Both
changes are patches in ``patches/`` (commit 6495bf3), and release 2.2's
layout is built afresh from the patched RTL with the 2.0 layout's settings.

Cause and fix of D7
-------------------

Fills and redirects keep the RL of their own descriptor, which keeps them
apart while every descriptor in flight has one RL. A lane reset sets RL to 0
with descriptors of the old RL still in flight. Release 2.0 held a redirect
sampled at RL 0 behind every queued read (D4), but nothing held a read
sampled at RL 0 behind the older redirects. The mend orders both by
descriptor: the command queue counts the reads it is sent and walks, each
redirect keeps the count of reads sampled before its WR, a read sampled at
RL 0 waits while the head of the redirect queue is a WR's from before it,
and a redirect sampled at RL 0 waits only for the reads sampled before its
WR, so neither waits on the other. The test patch
``tb_lane_reset_redirects.patch`` drives the failing cases in the sparing
run (verification notes, Test patches). On the series without the RTL mend
that run fails::

  %Error: line_buffer.sv:198: Assertion failed in scrb_tb.dut.u_tracker.g_buffer[0].u_line_buffer.fill_redirect_apart
  BENCH FAIL (sparing) at 12263.600 ns, core edge 12263: subchannel 0: beat 0 of the copy write of 22003700 (sampled at edge 12255) is not the demand write's line

The second line is the same run with assertions off. The planted fault
``late_read_not_held`` fails it in the same way, and the full series passes
at both grades.

Layout
------

``make final`` at 8 threads rebuilt the layout from the patched RTL in 10
minutes 56 seconds. Synthesis gave 83,109 cells (release 2.0: 82,751). The
flow's own reports, functional mode at 909 ps:

==================  ==============  ===============  ==========================
stage               SS setup (ps)   FF hold (ps)     other
==================  ==============  ===============  ==========================
clock tree          +18.7           +7.0             --
routed ECO start    +27.9           +1.0             --
final, extracted    +27.3           +7.0             overflow 8 tracks at
                                                     global route, 0 router
                                                     violations
2.0 layout (023)    +24.1           +6.8             overflow 7
==================  ==============  ===============  ==========================

The final DEF has sha1 972436f86f15, with 98,604 standard cells at 52.8%
of the core and 5.3% SLVT. The hand-off views were built from it (``make
handoff HANDOFF_RUN=028``) and committed; the abstract's pins and outline
are release 2.0's, and only its implant obstructions end 0.05 um higher.
``make handoff-sdc-check`` passed and ``make equiv-final`` proved the final
netlist equal to the patched RTL (EQUIVALENT).

Clock skew over every sink
--------------------------

The clock-tree check now takes core_clk skew over every sink, the ten SRAM
clock pins included, and judges it against 80 ps at SS and FF. The clock
tree stage raises each SRAM clock buffer while the SRAM stays within 15 ps
of the latest register on placement estimates, so the SRAM pins were the
sinks to watch.

==============================================  ================  ================
layout                                          SS: every sink /  FF: every sink /
                                                registers alone   registers alone
==============================================  ================  ================
2.0 layout, self-extracted                      64.0 / 64.0 ps    35.9 / 35.9 ps
2.2 layout, self-extracted                      64.0 / 42.3 ps    44.0 / 30.1 ps
2.2 layout, sign-off parasitics                 66.3 / 43.1 ps    47.2 / 33.3 ps
2.0 layout, an SRAM clock pin at the root       253.8 / 64.1 ps   --
==============================================  ================  ================

On the 2.0 layout (rebuilt to sha1 ddacb0d50ef5 in a separate build) the
earliest sink is a register and the SRAMs lie inside the registers' spread.
On release 2.2's layout an SRAM clock pin is the latest sink, at 296.5 ps at
SS, and the tree meets 80 ps over its 19,572 sinks with 13.7 ps to spare.
No clock-tree change was needed.

Preliminary sign-off and own checks
-----------------------------------

``signoff run signoff/scrb_8800.toml --only`` with every layout check, the
bench and gate simulation (``build/signoff/pre8800``) passed lock, size,
structure, placement, design, grid, crossings, lvs, equiv, macros,
parasitics, electrical, slack (39 of 39), corners, bench (37 of 37), power,
ir and routing. It was stopped before drc, clocks, gate simulation and the
constraint checks had reported, so that the whole runs could start once the
test patch was in (run 029).

``make own-checks CHECK_SIGNOFF_RUN=pre8800`` on its parasitics failed none:
clock trees as above, lane clocks 88.4 to 95.5 ps of insertion and at most
7.7 ps of skew at SS, the scan clock's register means 249.0 to 282.7 ps at
SS, Gray buses 83 of 83 (at most 169.4 ps of delay and 51.6 ps of spread at
SS), buffer read 42 of 42 (at most 403.0 ps at SS), 24 scan chains of
24,287 flip-flops shifted through, four-state reset 10 of 10.
