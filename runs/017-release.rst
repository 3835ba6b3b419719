=================================================================
017 and 018 Release 1.1: build from a clean checkout, release run
=================================================================

Release 1.1 is commit fcab5db. Its RTL is still the freeze at 91c6df7 and
its bench that of release 1.0 (``tb/`` is now a locked file set, equal to
the bench on main); its layout scripts and settings are those of run 016.

Run 017: ``make signoff``
=========================

A clean clone of fcab5db, with ``build`` a link to an empty folder, ran
``make signoff RUN=017 SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=6``. It
rebuilt the layout from synthesis to GDS at 8 threads and the hand-off
views, and read the hand-off constraints alone::

    handoff-sdc-check: passed

The layout is the one of run 016: the final DEF (sha1 ed15af2ba25f) and the
final netlist (sha1 8e984d7b409b) are equal byte for byte. The seven
committed hand-off views equal the ones built (manifest below).

The sign-off command of this run did not finish. The release run (run 018)
was started beside it on the same build once the views were built, and with
both at six jobs the machine ran out of memory: the out-of-memory killer
stopped the sign-off command's own process (12 GB) after eight checks had
passed (lock, rebuilt, size, placement, structure, design, grid, crossings)
and two had nothing to judge (frozen, antenna)::

    make[1]: *** [Makefile:65: signoff-command] Killed

The make target went on, as it does after any failed step: every own check
passed, on the parasitics that the sign-off command had already extracted
in full (the checks found no loaded net without them), and the equivalence
proof of the final netlist against the RTL ended EQUIVALENT::

    own-checks: failed: none; open in signoff/pending: none
    Verdict: EQUIVALENT (exit 0)

The lane-phase report failed, because the stopped command had not yet run
the bench; it was written from run 018's phase tests instead. The target
took 44 minutes to that point.

The sign-off command was then run again alone on the same checkout and
build, ``make signoff-command SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
(``017-signoff.log`` holds its printout). It took 68 minutes::

    SIGNOFF PASS scrb: 30 passed; not applicable: frozen, antenna, levels, record

With ``--record`` the record check writes the 19 figures it keeps to
``runs/signoff.csv`` rather than comparing them, and the file came out
unchanged, since run 016 had recorded the same layout. Its figures equal run
018's.

Run 018: ``signoff run signoff/scrb.toml --release``
====================================================

On the same checkout and build, ``signoff run signoff/scrb.toml --release
-j 6 --out build/signoff/release`` ran while run 017 finished its own
checks (``018-release.log`` holds the printout)::

    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels

It took 71 minutes. Its report marks the run as a release run, with no
check left out and nothing open, and ``record`` found all 21 main figures
within 2% of ``runs/signoff.csv`` (written by run 016 for placement,
routing, slack and power, by run 013 for the rest).

Figures
=======

Sign-off slack of run 018, in ps, beside release 1.0 (runs 014 and 015):

=====  ======  =========  =========  ========  ========
mode   corner  setup 1.0  setup 1.1  hold 1.0  hold 1.1
=====  ======  =========  =========  ========  ========
func   SS      +36.7      +50.0      +25.3     +34.2
func   TT      +192.7     +212.2     +17.5     +20.6
func   FF      +256.1     +273.0     +4.8      +6.5
shift  SS      +4,575.8   +4,660.9   +25.3     +29.3
shift  TT      +4,669.3   +4,726.0   +11.8     +20.6
shift  FF      +4,721.0   +4,761.9   +1.5      +6.5
=====  ======  =========  =========  ========  ========

Other sign-off figures of run 018: 83,382 cells counted from the
synthesized netlist, die 54,748 um2, cells 16,683 um2 (17,247 in 1.0),
utilization 52.8%, 98,596 standard cells placed (105,860), wire 1,154,670 um
(1,163,970), power 101.45 mW in the workload (102.67), IR drop 0.99% of VDD
and 0.96% of VSS, DRC 0 violations in 115 of 574 windows, LVS 0 shorts and 0
opens, coverage 98.0% of lines and 97.0% of branches, mutants 29 of 30 and
19 of 20 (survivors 9 and 94), bench 12 of 12 runs, gate-level 24 of 24,
166 of 76,808 RTL compare points on random cycles (165 in 1.0), 27
exceptions over 2,342 endpoints, faults 4 of 4, rebuilt 7 of 7. Port
registers lie at most 14.4 ps from their clock's mean (core_clk at SS).

The planted faults, each in a copy of the project (faults, 596 s):

=====================  ==============================================================
fault                  caught by
=====================  ==============================================================
tracker_skip_entry     bench, ``test=sparing,seed=4``: a write beat of subchannel 1
                       differs
eb_no_lap_check        bench, ``test=phase,phase=0,seed=1``: lanes 6 and 16 moved by up
                       to 5 cycles with no lane error
sync_one_stage         crossings, ``synchroniser/g_lane[*].u_eb_read.read_gray``: logic
                       between stage 1 and stage 2 of the read-pointer synchronizer
entry_false_path       the own buffer-read check: ``buffer_read: FAIL SS lane 0``
=====================  ==============================================================

The project's own checks of run 017, on the final DEF and the sign-off's
parasitics, all passed: core_clk insertion / skew 327.4 / 47.5 ps at SS and
190.6 / 30.3 ps at FF; lanes 100.4 to 111.4 ps, skew at most 9.3 ps at SS
(at most 64.8 / 6.9 ps at FF); scan_clk in shift mode at the registers,
mean by multiplexer, 295.0 to 315.9 ps at SS and 167.3 to 190.7 ps at FF;
the 40 Gray buses within 172.2 ps delay and 40.7 ps spread at SS (78.9 /
18.0 ps at FF; ``doc/gray_buses.rst``); buffer data to the read mux at most
384.3 ps at SS; utilization 52.8%, SLVT 2.3% of 98,596 standard cells; scan
shift through the 24 chains and the four-state check after reset passed.
The lane-phase report (``doc/lane_phase.rst``) was written from run 018's
phase runs: eight phases, one signature, no overflow.

Hand-off views
==============

``make handoff`` of run 017 wrote these to ``build/handoff`` (its
``MANIFEST.tsv``; run 017, commit fcab5db). The first seven are committed in
``handoff/``. The SS and FF parasitics are one extraction, since the kit has
one set of RC rules.

========================  ===========  ================================================================
file                            bytes  SHA-256
========================  ===========  ================================================================
scrb.lef                      425,714  99ac4ce92be3880ad959d03be3deee5022341474dc8a2a457398680713bd95bc
scrb_SS.lib                 2,220,554  2b349c131d64072d70045124677ed62ed0837d468166165f928a71f6a096732e
scrb_FF.lib                 2,212,430  10b092d165b9a59918926469d355e0a1cc7cb6a6811e3c2857f2ee830378b4fc
scrb_func.sdc                  14,161  56e78dfbee34f7a902ff3fba162aa8a670bf1e1b9fae1c68da25e20f296edd57
scrb_shift.sdc                  2,988  57f82b4d5707e2f0b38480171a512f9b433572a3dc339f68dac6bc9244dc759f
scrb_budgets.sdc               98,257  ad2f2dd209a12917a299bf28415e7981fd7df83f335ce7da1f8e8cca1fc69fd6
scrb_clock_insertion.tsv        1,638  938e46b51d7d2df86560312954a4d19230f0aee60d4248d00821e7fad04c463a
scrb.gds                  158,833,876  0be08d051aff430ae31680b6f23ba752e40571d7567eb58699651b796bace616
scrb.v                     13,679,011  12c0277cf895cc9e576f6fa9f0c230175e9e87c8916a44146d03a5fc2af0e419
scrb_pg.v                  27,678,549  022d2ce34a93793a50e56d22e147ddae3bfd872aead2cffbfb3e5f20c4762442
scrb_synth.v               12,048,000  552556f4db38b22116da8ea69634253afc69ac5a0fd445e254f715c2039a326c
scrb_SS.spef              172,495,765  20d4fb6adaf52d01e46c36d03b21c262d14eec8695df57ccb031ef5dbd77dd51
scrb_FF.spef              172,495,765  20d4fb6adaf52d01e46c36d03b21c262d14eec8695df57ccb031ef5dbd77dd51
========================  ===========  ================================================================
