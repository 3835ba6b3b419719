===============================
008 First full sign-off run
===============================

The whole sign-off ran on the layout of run 007 (commit 38b7ad7, synthesized
from the RTL at 4d295cd). We stopped it after 68 minutes with the clocks,
sdc, constrained and exceptions checks still in their audits; all other
checks had reported.

==============  ======  ==========================================================
check           result  detail
==============  ======  ==========================================================
lock, size,     pass    placement, design, grid, macros, parasitics, corners,
layout                  electrical, routing (no router violation), lvs, drc
                        (3 of 3), equiv (scan_en and scan_mode at 0), rtl
slack           pass    39 of 39, every mode and corner
bench,          pass    bench 37 of 37, coverage 3 of 3, mutants 2 of 2
coverage
structure       fail    63 lockup latches not listed under [[allow]]
crossings       fail    4,512 crossings with no [[crossing]] entry (reset,
                        synchronizer and held-bundle schemes, drafted by the
                        check)
gatesim         fail    12 of 24: every bench on the final netlist
power, ir       error   the workload fails on the final netlist
antenna         n/a     the kit has no antenna rules
==============  ======  ==========================================================

The gatesim, power and ir failures have one cause::

    BENCH FAIL (workload) at 2.700 ns, core edge 2: scan_out is 727e51 in
    functional mode, the RTL ties it low

The chains drove scan_out in functional mode, where the RTL and the bench
hold it at 0. Run 009 gates each scan output with scan_mode. The structure
and crossings failures need entries in the sign-off configuration
([[allow]] for the lockup latches, [[crossing]] for the schemes), which the
layout cannot supply.
