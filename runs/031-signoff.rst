=====================================================
031 Sign-off of release 2.2 from a clean checkout
=====================================================

Run 031 is one ``make signoff RUN=031 SIGNOFF_FLAGS=--record
SIGNOFF_RUN_JOBS=8`` on a fresh clone of commit 595417e, with its build
folder linked to an empty folder under ``/var/cache``. It built the layout
from the sources (patched RTL, renamed netlist of run 030), the hand-off
views of both grades and their constraint check, ran the whole sign-off of
``signoff/scrb_8800.toml`` and then of ``signoff/scrb.toml``, the project's
own checks, the equivalence proof of the final netlist and the lane-phase
report. For its first 18 minutes, while the layout was built, the landing
checks ran beside it on another clone of the same commit (6 passed, 0
failed); the two whole sign-off runs were alone.

The flow rebuilt run 030's layout bit for bit (final DEF sha1
6263b413fac4), and the hand-off views equal the committed ones (rebuilt 7 of
7 in each configuration). The make took 4 hours 48 minutes and ended
with exit 0; the DDR5-8800 run took about 2 hours and the DDR5-8000
run 1 hour 45 minutes.

Verdicts
--------

::

  SIGNOFF PASS scrb_8800: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS scrb: 30 passed; not applicable: frozen, antenna, levels, record

Both runs wrote their 19 figures to ``runs/signoff.csv`` (``--record``),
so the record check was not applicable. The hand-off constraint check passed (both
grades' functional constraints and the shift constraints at SS and FF).
``make own-checks`` reported ``failed: none``: clock trees 86 of 86
(core_clk over every sink, SRAM clock pins included, 270.7 ps insertion and
44.6 ps skew at SS over 19,573 sinks, 168.1 and 35.9 ps at FF; lanes 89.4 to
96.9 ps and at most 8.0 ps of skew at SS), scan clock 4 of 4 (register
means 250.6 to 283.6 ps at SS), Gray buses 83 of 83 (at most 200.8 ps of
delay and 74.1 ps of spread at SS), buffer read 42 of 42 (at most 401.6 ps
at SS), utilization 52.8% and SLVT 3.6% of 97,292 cells, scan shift 25 of
25 (24 chains, 24,287 flip-flops), four-state 10 of 10. ``make
equiv-final`` ended EQUIVALENT. The lane-phase report was written again
(``doc/lane_phase.rst``: 8 of 8 phases, the same table), and so was the
Gray-bus table (``doc/gray_buses.rst``).

The RTL check
-------------

The RTL check passed at both grades (7 of 7 items; 2,518 s inside the
DDR5-8800 run and 2,049 s inside the DDR5-8000 run). It left 172 of 77,242
compare points to 20,000 random cycles: 47 ``syndrome1_q`` bits of the
decoders and 125 check-symbol bits of ``phy_data`` in the write paths, the
parity trees of the verification notes (Equivalence). Its other unpaired
registers are the 61 lockup latches that scan adds. Run 029 failed the same
check on release 2.2's first layout with 1,744 registers unpaired; run 030
gives the cause and the mend.

Figures
-------

Slack in ps from the sign-off:

============================  ===============================  ===============================
item                          DDR5-8800 (909 ps)               DDR5-8000 (1000 ps)
============================  ===============================  ===============================
setup, func, SS / TT / FF     +40.1 / +153.0 / +198.2          +69.9 / +217.2 / +289.2
hold, func, SS / TT / FF      +19.4 / +12.2 / +6.0             +19.4 / +12.2 / +6.0
setup, shift, SS / TT / FF    +4,670.4 / +4,743.5 / +4,775.6   the same
output setup / hold, SS       +66.0 / +100.4                   +157.0 / +100.4
port registers, core_clk, SS  21.5 (bar 45.5)                  21.5 (bar 50)
power in the workload         111.9 mW                         101.8 mW
IR drop, VDD / VSS            1.09% / 1.06%                    0.99% / 0.96%
============================  ===============================  ===============================

Run 029, on release 2.2's first layout, gave +37.8 ps of setup and +5.3 ps
of hold at DDR5-8800, and 18.3 ps of port-register offset. At DDR5-8800:
DRC 0, LVS 0 shorts and 0 opens, hand-off views 7 of 7, gate simulation 24
of 24, planted faults 6 of 6, clocks 73 of 73, 83,099 synthesized cells,
97,292 placed, 52.8% utilization. Coverage 98.4% of lines and 98.0% of
branches; mutants 30 of 30 and 19 of 20, survivor 93. The twelve bench runs
took 50 s inside the whole run, over the design description's 40 s.
At DDR5-8000 the same checks gave the same counts: DRC 0, LVS 0 and 0,
rebuilt 7 of 7, gate simulation 24 of 24, faults 6 of 6, clocks 73 of 73,
coverage 98.4% and 98.0%, mutants 30 of 30 and 19 of 20 with survivor 93;
the bench took 46 s.
