============================
012 Hold buffers
============================

Run 011 routed 113,905 cells, of which 18,809 were repair's hold buffers
(named hold<N>), and these took the utilization from 51.5% placed to 55.0%
final, over the specification's 52% with its 2 points of allowance. The
clock tree stage's repair placed 13,064 of them, the global-route stage's
own repair 2,281 and its repair in both modes 3,472.

We followed every chain of hold buffers in run 011's final netlist to the
pins that it feeds (scripts/hold_buffer_chains.py) and timed each such pin
in both modes at SS and FF on the sign-off parasitics
(scripts/hold_buffer_table.tcl). The worst hold path at the pin gives its
class, and the scene with the least slack is the one that the chain was
built for. A buffer that feeds several ends is shared among them.

======================================  ========  ========  ==================================
end                                     run 011   run 012   scene with the least slack, run 011
======================================  ========  ========  ==================================
port registers behind inputs            6,649     3,379     shift FF 6,021, shift SS 628
scan inputs                             5,672     5,203     func FF 5,621, shift FF 46, none 5
same-domain register pairs              3,749     2,035     shift FF 3,641, func FF 108
functional crossings timed in shift     1,590     278       shift only, no func path
SRAM input pins                         1,147     79        func FF 1,142, shift FF 5
output ports                            2         20        --
total                                   18,809    10,994
======================================  ========  ========  ==================================

Run 012 is timed on the flow's own extraction (6_final.spef), run 011 on
the sign-off parasitics. Of run 012's hold cells 8,206 are HB1xp67 to
HB4xp67 and 2,788 are buffers.

Note that the table's sessions read the functional constraints without the
flow's case analysis on scan_en, so the scan inputs also count their
functional paths, and most of them show func FF as their worst scene.

Causes
------

* The flow's bar on every xp cell also barred the kit's hold delay cells
  HB1xp67 to HB4xp67, so hold was padded with chains of BUFx2 and BUFx4.
* The SRAM clock pins joined the tree at the register leaves, so the 50 ps
  hold at their inputs (typical view, derated by a tenth) was padded in full.
* Hold repair aimed 15 ps above the constraints' 10 ps uncertainty, where
  sign-off's hold slack lay within 3 ps of the flow's final report (run 011:
  func +35.1/+24.2/+8.2 ps and shift +10.9/+17.2/+8.2 ps at SS/TT/FF, against
  the flow's +32.9/+9.9 and +13.9/+9.9 ps at slow/fast).
* In shift mode scan_clk reaches the clock multiplexers over branches padded
  to the latest one (320 to 380 ps), with no common part after the input
  buffer, so the 5% derates open hold at every port register and register
  pair timed on scan_clk.

Fix
---

* Hold repair alone may take the RVT hold delay cells, in the clock tree,
  global-route and ECO stages; they are barred again after it.
* Each SRAM's clock buffer is moved up its tree, one buffer level at a time,
  while the SRAM's inputs keep 20 ps of setup at the slow corner and its
  clock stays within 65 ps of core_clk's latest register.
* HOLD_SLACK_MARGIN is 5 ps, and the ECO stage keeps 3 ps of hold on the
  extracted routes (ECO_HOLD_MARGIN).

Results
-------

The clock tree stage's repair placed 500 and 5,163 hold cells (13,064 in
run 011), global routing 2,342 and 3,098 (2,281 and 3,472). The SRAM buffers
went up one to three levels, with their clocks 248 to 308 ps after the pin
against 297.3 ps for the latest register, on placement estimates::

    clock tree: u_tracker.g_buffer\[0\].u_line_buffer.g_copy_macro\[1\].u_copy.u_macro 3 levels up, clock at 247.9 ps against the latest register at 297.3 ps, input setup 27.6 ps

The ECO stage found nothing under its margins::

    eco: 0 ends under the margins (setup 0 ps, hold 3 ps)

=====================================  ===================  ===================
item (flow's final report)             run 011              run 012
=====================================  ===================  ===================
hold buffers                           18,809               10,994
utilization placed / final             51.5% / 55.0%        51.5% / 53.7%
design area                            29,484 um2           28,799 um2
setup slow / fast, func                +35.4 / +240.2 ps    +11.3 / +224.3 ps
hold slow / fast, func                 +32.9 / +9.9 ps      +27.4 / +8.6 ps
hold slow / fast, shift                +13.9 / +9.9 ps      +12.0 / +8.6 ps
core_clk latency, slow, every sink     218.0 to 321.6 ps    196.9 to 322.7 ps
=====================================  ===================  ===================

The final utilization is the project's own check (53.7% of the 53,585 um2
core, within 2 points of 52%). The project's clock-tree check passes all 86
items on the flow's extraction: core_clk 317.6 ps insertion and 53.1 ps skew
over its registers at SS (196.8 and 46.7 ps at FF), and the lanes at most
331.1 ps and 9.6 ps at SS.

The stage report's core_clk span counts the SRAM clock pins as well, and it
is 196.9 to 322.7 ps at SS, 125.8 ps, against 103.6 ps in run 011. The SRAM
step held every SRAM within 65 ps of the latest register on placement
estimates (248 ps and later), but on the routed wires the earliest SRAM
clock came 50 ps sooner, so the skew over every sink, macros included, is
over the 80 ps limit in this run.

Open
----

* The scan_clk distribution was not rebuilt as one balanced tree. The
  chains at the multiplexers' scan inputs still pad every branch to the
  latest, and the port registers, scan inputs and register pairs timed in
  shift still take most of the hold cells.
* Sign-off was not run on this layout, so its setup and hold at SS, TT and
  FF in both modes are unchecked.
* Skew over every core_clk sink, macros included, is 125.8 ps at SS (limit
  80 ps). The SRAM step must bound the clock pins with more margin than
  placement estimates give, or be checked again after global routing; the
  project's clock-tree check leaves the macros out of its skew, so it does
  not see this.
