==================================================================
024 and 025 Release 2.0: build from a clean checkout, release runs
==================================================================

Release 2.0 is commit da46cdd (tag v2.0). Its RTL is release 1.2's; its
layout is the 2.0 layout of run 023 (layout 3, settings of 0dbf906), built
at the DDR5-8800 grade's 909 ps and signed off under both grades.

Run 024: ``make signoff``
=========================

A clean clone of da46cdd, with ``build`` a link to an empty folder, ran
``make signoff RUN=024 SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` alone on
the machine, in one uninterrupted run (2 hours 52 minutes, exit 0; 16.0 GB
at most in one process, 29.6 GB in use on the machine at most, sampled every
30 s).

- The flow rebuilt the layout from ``rtl/`` in 10 minutes at 8 threads: its
  final DEF has sha1 ddacb0d50ef5, run 023's layout 3, bit for bit.
- The hand-off views of both grades were built, and the seven committed
  views that each configuration names are equal to them (the sign-off's
  rebuilt check, 7 of 7 in each run; manifest below). ``make
  handoff-sdc-check`` passed the functional constraints of both grades and
  the shift constraints at SS and FF, every port and endpoint judged.
- Both configurations' sign-off commands, one after the other, each gave
  SIGNOFF PASS with 30 checks passed and frozen, antenna, levels and record
  not applicable (printout ``024-signoff.log``)::

    SIGNOFF PASS scrb_8800: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS scrb: 30 passed; not applicable: frozen, antenna, levels, record

  Each took about an hour. With ``--record`` each wrote its 19 figures to
  ``runs/signoff.csv``, which came out byte for byte as committed (run
  023's figures).
- The rtl check passed inside the whole DDR5-8800 run (7 of 7, 165 of
  76,812 compare points on 20,000 random cycles), where both of run 023's
  whole DDR5-8800 runs had failed it with other heavy runs beside them.
- Every own check passed and the proof of the final netlist against the RTL
  ended EQUIVALENT::

    own-checks: failed: none; open in signoff/pending: none
    Verdict: EQUIVALENT (exit 0)

- The lane-phase report was written again from the DDR5-8800 bench
  (``doc/lane_phase.rst``; the header names the run and the bench's 908 ps
  clock). Phase 2 now reads 8 cycles of read latency at most, against 9 in
  run 023's table, whose bench ran a 910 ps clock; all eight phases give one
  signature and no overflow. The Gray-bus table came out as committed.

Figures of run 024
------------------

Every figure equals run 023's (same layout, same parasitics). Slack in ps
from the sign-off:

============================  ===============================  ===============================
item                          DDR5-8800 (909 ps)               DDR5-8000 (1000 ps)
============================  ===============================  ===============================
setup, func, SS / TT / FF     +30.4 / +162.0 / +206.8          +96.0 / +235.3 / +297.8
hold, func, SS / TT / FF      +22.1 / +13.3 / +6.6             +22.1 / +13.3 / +6.6
setup, shift, SS / TT / FF    +4,667.9 / +4,744.6 / +4,775.1   +4,667.9 / +4,744.6 / +4,775.1
output setup / hold, SS       +81.6 / +95.5                    +172.6 / +95.5
port registers, core_clk, SS  42.2 (bar 45.5)                  42.2 (bar 50)
power in the workload         111.77 mW                        101.73 mW
IR drop, VDD / VSS            1.09% / 1.06%                    0.99% / 0.96%
============================  ===============================  ===============================

Both runs: DRC 0 (115 of 574 windows), LVS 0 shorts and 0 opens, coverage
98.1% of lines and 97.3% of branches at DDR5-8800 (98.0 / 97.2 at
DDR5-8000), mutants 29 of 30 and 18 of 20 at DDR5-8800 (survivors 9, 94,
104) and 29 of 30 and 19 of 20 at DDR5-8000 (survivors 9, 94), gate
simulation 24 of 24, planted faults 4 of 4, 82,741 synthesized cells,
98,000 placed, 52.7% utilization, 104,012 timed ends.

Own checks (DDR5-8800 parasitics): core_clk insertion 301.2 ps and skew
63.3 ps at SS (181.2 / 35.5 at FF); lane clocks 89.1 to 105.1 ps and at
most 8.5 ps at SS; scan_clk register means 261.8 to 291.1 ps at SS; Gray
buses at most 165.8 ps and 44.4 ps of spread at SS (83 of 83); buffer read
42 of 42; SLVT 4.5% of 98,000 cells; 24 scan chains of 24,143 flip-flops
shifted through; four-state reset 10 of 10.

Run 025: ``signoff run ... --release``
======================================

On the same checkout (da46cdd, clean: ``git status`` listed nothing, the
lane-phase report having been put back as committed) and build, each
configuration's release run ran alone on the machine, one after the other
(printout ``025-release.log``):

- ``signoff run signoff/scrb_8800.toml --release -j 8 --out
  build/signoff/release_8800``: 73 minutes, 16.4 GB at most in one process,
  25.4 GB in use on the machine at most::

    PASS  rtl          7 of 7 items passed, 2454 s
    PASS  faults       4 of 4 items passed, 707 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS scrb_8800: 31 passed; not applicable: frozen, antenna, levels

- ``signoff run signoff/scrb.toml --release -j 8 --out
  build/signoff/release_8000``: 65 minutes, 15.8 GB at most in one
  process, 26.3 GB in use on the machine at most::

    PASS  rtl          7 of 7 items passed, 2156 s
    PASS  faults       4 of 4 items passed, 714 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels

Nothing was open or left out in either (``not_run`` empty, ``release``
true in each report), and every recorded figure came within 2% of
``runs/signoff.csv``. Their 184 figures equal run 024's, but for the RTL
simulation's run time (12.3 against 11.2 s, 9.7 against 10.3 s).

Hand-off views
==============

``make handoff`` of run 024 wrote these to ``build/handoff`` (its
``MANIFEST.tsv``; run 024, commit da46cdd). The first twelve are committed
in ``handoff/``. The SS and FF parasitics are one extraction, since the kit
has one set of RC rules.

===================================  ===========  ================================================================
file                                       bytes  SHA-256
===================================  ===========  ================================================================
scrb.lef                                 425,714  6e3778560d6072ed699c88029801103c7630ef214cdde904d930e439bb6cad32
scrb_shift.sdc                             3,615  30d5377f7470ca50ae772ac235d2928394c546ae9d435abeb0f141fbd7a9d0f1
grade_8000/scrb_SS.lib                 2,219,711  63d0ce9817b2298325cfd2f55b86886cacaef0c5ea9f99d889d561cb70933fd7
grade_8000/scrb_FF.lib                 2,212,439  651269ed15273234abec9e4eb4196b495f926171d7b8be2c5c9cec453360057a
grade_8000/scrb_func.sdc                  14,294  2b1abf8bf485031b127551fdb2edec7acce6ff14b5400ea767b8fc310745de2d
grade_8000/scrb_budgets.sdc               98,281  34677bbc98f91314eddfd32879963a184943706619cbe409b5a0c8409f6004ff
grade_8000/scrb_clock_insertion.tsv        1,664  831beabb57f945efbbaf119d9c8d2f88c2c7b4b126f6b3c159b4f98086d3f0f4
grade_8800/scrb_SS.lib                 2,219,711  8dab9b8d2a6c295422ef0be8fe2346f6ed4c2e78529c55598248d64b96b1f203
grade_8800/scrb_FF.lib                 2,212,439  004bde980d209c5d8fccba0598955cd64d243b09a52a79a691e882a182873e95
grade_8800/scrb_func.sdc                  14,291  6fa35be6e9569d32f73fa0c44aadb051333a57d9405470c5500780ec35e8a117
grade_8800/scrb_budgets.sdc               98,281  ea1602b0cbb7270e258fdf04398531e153fed75f615412adaa3efa2805a9ed33
grade_8800/scrb_clock_insertion.tsv        1,664  6a0592ebb966251a7c759c7b9cca4a1cd3d2c95ecbc85a063a61223388b13fa4
scrb.gds                             156,529,354  1bcbbbbb5a737ec347db23da8acc2f5238c8263aa86d4ac2bba5d6970919cbb4
scrb.v                                13,601,779  8edb84b27ef5804b583cc428ec7c10cc0b49dfff1f0b2e743d072dfc019591a0
scrb_pg.v                             27,457,961  c35fd3238564c2d911c26a47ffe29fdf5171f62f57c582ef25d95cef47ad9a95
scrb_synth.v                          11,946,433  bb1ed88bc8e25815ee55e08f20ab56afbb600b7839cdaa2d896c52750e3d3c0b
scrb_SS.spef                         171,072,323  810a019ada6e1682972a02d7fa36e54dd288c133dcda86c4b9582917fd480e74
scrb_FF.spef                         171,072,323  810a019ada6e1682972a02d7fa36e54dd288c133dcda86c4b9582917fd480e74
===================================  ===========  ================================================================
