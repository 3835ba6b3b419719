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

======================================  ========  ==================================
end                                     buffers   scene with the least hold slack
======================================  ========  ==================================
port registers behind inputs            6,649     shift FF 6,021, shift SS 628
scan inputs                             5,672     func FF 5,621, shift FF 46, none 5
same-domain register pairs              3,749     shift FF 3,641, func FF 108
functional crossings timed in shift     1,590     shift only, no func path
SRAM input pins                         1,147     func FF 1,142, shift FF 5
output ports                            2         --
total                                   18,809
======================================  ========  ==================================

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
