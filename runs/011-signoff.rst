=================================================
011 Sign-off of the frozen RTL: SIGNOFF PASS
=================================================

RTL freeze: the RTL is frozen at commit 4d295cd. ``rtl/`` has not changed
since, and this run signs off that RTL. A later RTL change needs a reason
from a report, a review or a failing test.

This run takes the fixes of run 010 and sets shift-mode hold into every
synchronizer's first stage false (commit 22121f9). The layout was rebuilt
from synthesis; the netlist came out byte for byte as before. The whole
sign-off then ran on commit 8f80fc4 (the same flow inputs, with the bench's
new sparing and codec sections) with ``-j 4 --record``, in 94 minutes::

    SIGNOFF PASS scrb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=82435 cell_area_um2=17888 power_mw=104.97 setup_slack_ns=0.034642
             hold_slack_ns=0.008198 timed_endpoints=1.0383e+05 exceptions=27 excepted_endpoints=2342

The command's whole printout is kept beside this record
(``011-signoff.log``). ``record`` wrote the first row set of ``runs/signoff.csv``, so it compared
nothing. The ECO stage found no end under zero on the extracted wires and
left the routed database as it was.

Slack from the sign-off, in ps:

=========  =======  =======  =======
mode       corner   setup    hold
=========  =======  =======  =======
func       SS       +34.6    +35.1
func       TT       +171.8   +24.2
func       FF       +240.1   +8.2
shift      SS       +4623    +10.9
shift      TT       +4720    +17.2
shift      FF       +4750    +8.2
=========  =======  =======  =======

The project's own checks ran after it on the final DEF and the sign-off's
parasitics (layout sha1 7abadcfa6d02). Run 010's clock figures came from the
flow's parasitics:

==================================  ======================  ====================
item                                run 010                 run 011
==================================  ======================  ====================
core_clk insertion / skew, SS       326.2 / 37.4 ps         329.8 / 39.7 ps
core_clk insertion / skew, FF       --                      198.0 / 33.0 ps
lane insertion, SS (20 clocks)      up to 309.2 ps          278.2 to 305.3 ps
lane skew, SS / FF                  --                      up to 10.4 / 6.9 ps
Gray buses, worst delay, SS / FF    365.3 ps                160.5 / 126.6 ps
Gray buses, worst spread, SS / FF   172.1 ps (fail)         36.8 / 16.7 ps
buffer data to the read mux, SS     --                      436.9 ps
scan shift, 24 chains               pass                    pass
four-state after reset              pass                    pass
SLVT share                          3.3%                    2.3% of 113,905
utilization, final                  55.2% (fail)            55.0% (fail)
hold buffers                        20,317                  18,817
==================================  ======================  ====================

Utilization fails the project's check: the 52% target sets the outline, and
the placed design holds it at 51.5%, but the trees and hold buffers take the
final layout to 55.0%. It stands open in ``signoff/pending``. Nothing else
failed. Other sign-off figures: static IR drop 0.99% (6.94 mV) on VDD and
0.96% on VSS, both at the map SRAM of subchannel 1, with the supplies ideal
at the M7 pins; power 105.0 mW in the workload; DRC 0 on 115 of the die's
574 windows; clock-pin slew at most 39.4 ps at TT; coverage 97.9% of lines
and 96.9% of branches; mutants 28 of 30 and 19 of 20; global-route overflow
37 tracks on 37 gcell edges, all with free tracks; 0 router violations.
