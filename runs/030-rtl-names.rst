=======================================================
030 The RTL check's unpaired registers and a new layout
=======================================================

Run 029 signed off release 2.2's layout of run 028 under both grades, and
both runs failed the sign-off's RTL check alone: 1,744 registers of the RTL
had no partner in the final netlist, 2,177 registers and 158 SRAM address
inputs were reported as differing through them, and 232 registers were left
undecided. Run 030 finds the cause, mends it in the synthesis script, builds
the layout again from the mended netlist and checks it with the sign-off's
rtl, slack and electrical checks. Run 031 signs it off as a whole.

Cause
-----

The 1,744 registers are every bit of four arrays, each of two or more
unpacked dimensions (``COLUMNS`` is 11):

=========================  ==========================================  ======
array                      declaration                                 bits
=========================  ==========================================  ======
``u_error_log.counter``    ``logic [15:0] counter [2][4][COLUMNS]``    1,408
``u_error_log.queue``      ``logic [63:0] queue [2][2]``               256
``u_tracker.delay_slot``   ``logic [4:0] delay_slot [2][6]``           60
``u_tracker.stage_owner``  ``logic [4:0] stage_owner [2][2]``          20
=========================  ==========================================  ======

The sign-off reads the RTL as a memory over the first unpacked index and
names each bit by that index and one count over the rest of the element, so
``counter[1][703]``. Synthesis names each element and bit apart, so
``counter[1][3][10][15]``. Every other register array of the design has one
unpacked dimension, where both give ``name[index][bit]``. The check pairs
registers by name; these four arrays it could not pair, and every register
and SRAM input that reads them was then reported as differing. The order of
the count was read from the sign-off's RTL reader itself, on a small array
of the same form written with known values: the first element lies in the
highest bits, as SystemVerilog packs an unpacked array, so element (r, c)
of rows of C elements of W bits has bits (R*C - 1 - (r*C + c))*W + b.

Release 2.0's netlist named these arrays in the same way and passed the
check (runs 024, 025 and, with release 2.1's ECO, 027). Why the check paired
them then and not on release 2.2's netlist was not found. A probe with an
own Verilator harness (not the check's stimulus: 64 runs of 20,000 cycles
with every input random each cycle, resets held for 20 cycles, assertions
off) moved neither ``delay_slot`` nor ``stage_owner`` on release 2.1's RTL
or on release 2.2's, and moved ``counter`` in one run of each, alike; every
shared register took the same values in both. The probe does not show what
the check's own random runs did. It showed one more thing: random commands
ignore the credits, so the command queue overruns, and its count of reads
sampled and its count of reads walked (``walk_reads``) end a run up to 63
apart. A redirect or a read sampled at RL 0 would then wait on a wrong
count. The interface forbids such commands, no tracker entry and so no
redirect was ever made in the probe, and no wrong wait was seen; the README
lists it as a weakness.

Tries
-----

Each try synthesized the patched RTL into a build folder of its own, ran
the flow to global placement and stitched the scan chains (about 2
minutes), and ran ``signoff run --only rtl -j 8`` on the placed DEF with a
copy of the DDR5-8800 configuration that named that folder's files.

=======================  =====================================  ==============================
try                      netlist                                 rtl check
=======================  =====================================  ==============================
a: synthesis told to     84,294 cells; every array named as a    FAIL, 4 of 6 items, 1,335 s:
name arrays by bit       memory, rows that only constant         349 RTL registers without a
                         indexes reach joined                    partner (``delay_hit``,
                                                                 ``entry_pending`` and other
                                                                 one-dimensional arrays, now
                                                                 joined), 3,387 of 24,361
                                                                 registers and 15 SRAM inputs
                                                                 differing
b: rename the four       83,109 cells; byte for byte the run     PASS, 7 of 7 items, 819 s;
arrays' flip-flops       028 netlist but for the 1,744 names     168 of 77,242 points rest on
after writing                                                    random cycles
=======================  =====================================  ==============================

Try b is kept (commit 4e17e08): the synthesis script reads the register
record, which lists every bit of the source kept or removed, takes each
array's sizes from it, and renames the flip-flops of arrays of three or more
indexes in the written netlist, with the map in ``array_names.tsv`` beside
the record. It stops if a name is not found once or a new name is taken.
The equivalence proof of the landing checks is guided by the inner stages
of a second synthesis run; with the old names in the stages' register list
it was still searching after 840 s and was stopped. With the same renaming
in that list it ended EQUIVALENT in 52 s.

Layout
------

``make final`` at 8 threads rebuilt the layout from the renamed netlist in
10 minutes 59 seconds. The cells are those of run 028, but the placement
differs, so the layout is a new one. The flow's own reports, functional
mode at 909 ps:

==================  ==============  ===============  ==========================
stage               SS setup (ps)   FF hold (ps)     other
==================  ==============  ===============  ==========================
clock tree          +20.2           +6.5             --
routed ECO start    +18.7           +0.9             --
final, extracted    +18.7           +6.3             overflow 21 tracks at
                                                     global route, 0 router
                                                     violations
run 028             +27.3           +7.0             overflow 8
==================  ==============  ===============  ==========================

The final DEF has sha1 6263b413fac4, with 28,306 um2 of cells and macros at
53% of the core. The hand-off views were built from it (``make handoff
HANDOFF_RUN=030``) and committed (commit e46df76): pins and outline are
unchanged, the abstract's implant obstructions end at 134.147 um, and the
shift constraints name a new reference pin for ``scan_clk``.

``signoff run signoff/scrb_8800.toml --only slack,electrical,rtl -j 8`` on
this layout::

  PASS  electrical   13 of 13 items passed, 541 s
  PASS  slack        39 of 39 items passed, 545 s
  FAIL  rtl          7 of 9 items passed, 862 s
          fail pending/registers: nothing fails under the pending row scrb_8800:rtl:registers: remove the row
          fail pending/macros: nothing fails under the pending row scrb_8800:rtl:macros: remove the row
          note: not a full proof: 172 of 77242 compare points rest on 20000 random cycles (...)
  figures: period_ns=0.909 setup_slack_ns=0.040098 hold_slack_ns=0.005974

The RTL check's own items pass; the two failures are the pending rows,
which were then removed (commit 595417e).
