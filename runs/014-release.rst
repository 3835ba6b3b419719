=================================================================
014 and 015 Release 1.0: build from a clean checkout, release run
=================================================================

Release 1.0 is commit b31008e. Its RTL is the freeze at 91c6df7 (``rtl/``
unchanged since), its bench that of 38baa17, and its layout scripts and
settings those of run 013.

Run 014: ``make signoff``
=========================

A clean clone of b31008e, with ``build`` a link to an empty folder, ran
``make signoff RUN=014 SIGNOFF_RUN_JOBS=6``. It rebuilt the layout from
synthesis to GDS at 8 threads and the hand-off views (about 17 minutes
together), ran the whole sign-off command (``-j 6``, no ``--record``), then the
project's own checks and the lane-phase report; it ended at 2 h 18 min.

The layout is the one of run 013: the final DEF (sha1 4ee36322e99e) and the
final netlist (sha1 6a6f6de4c6c2) are equal byte for byte, and the GDS
streams equal record for record once the date stamps of their library and
cell headers are left out. The seven committed hand-off views equal the ones
built, byte for byte (the manifest's SHA-256 below).

Sign-off verdict (``014-signoff.log`` holds the whole printout)::

    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels

``record`` compared the run's 21 main figures with ``runs/signoff.csv``
(written by run 013) and all lay within 2%.

Run 015: ``signoff run signoff/scrb.toml --release``
====================================================

On the same checkout and build, after run 014, the release run ran on its
own as ``signoff run signoff/scrb.toml --release -j 6 --out
build/signoff/release``::

    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels

It took 108 minutes. Its report marks the run as a release run, with no
check left out and nothing open; its figures equal run 014's, and ``record``
again found all 21 main figures within 2% of ``runs/signoff.csv``. The
planted faults were caught as in run 014 (faults, 718 s).

(``015-release.log`` holds the whole printout.)

Figures
=======

Sign-off slack of runs 014 and 015, in ps (the report's figures; the two
runs agree):

=========  =======  ==========  =======
mode       corner   setup       hold
=========  =======  ==========  =======
func       SS       +36.7       +25.3
func       TT       +192.7      +17.5
func       FF       +256.1      +4.8
shift      SS       +4,575.8    +25.3
shift      TT       +4,669.3    +11.8
shift      FF       +4,721.0    +1.5
=========  =======  ==========  =======

Run 013's record and the README gave +194.2 and +275.4 ps for functional
setup at TT and FF. Run 013's own report holds +192.7 and +256.1, the
figures above; the earlier ones were not that run's, and are replaced.

Other sign-off figures: 83,382 cells counted from the synthesized netlist,
die 54,748 um2, cells 17,247 um2, wire 1,163,970 um, power 102.67 mW in the
workload, IR drop 0.99% of VDD (6.9 mV), DRC 0 violations in 115 of 574
windows, coverage 98.0% of lines and 97.0% of branches, mutants 29 of 30
and 19 of 20 (survivors 9 and 94), bench 37 of 37, gate-level 24 of 24,
165 of 76,808 RTL compare points on random cycles (rtl), 27 exceptions over
2,342 endpoints, faults 4 of 4, rebuilt 7 of 7.

The planted faults, each in a copy of the project (faults, 748 s in run 014):

=====================  ==============================================================
fault                  caught by
=====================  ==============================================================
tracker_skip_entry     bench, ``test=sparing,seed=4``: a write beat of subchannel 1
                       differs during the patrol walk with retired rows
eb_no_lap_check        bench, ``test=phase,phase=0,seed=1``: lanes 6 and 16 moved by up
                       to 5 cycles with no lane error
sync_one_stage         crossings, ``synchroniser/g_lane[*].u_eb_read.read_gray``: logic
                       after the first stage of the read-pointer synchronizer
entry_false_path       the own buffer-read check: ``buffer_read: FAIL SS lane 0``
=====================  ==============================================================

The project's own checks in run 014, on the final DEF and the sign-off's
parasitics, all passed, with the figures of run 013 (same layout):
core_clk insertion / skew 328.6 / 47.4 ps at SS and 190.2 / 28.2 ps at FF;
lanes 284.9 to 309.1 ps, skew at most 9.2 ps at SS (at most 162.5 / 6.8 ps
at FF); the 40 Gray buses within 156.0 ps delay and 26.0 ps spread at SS
(71.7 / 11.5 ps at FF; ``doc/gray_buses.rst``, unchanged by the run);
buffer data to the read mux at most 443.8 ps at SS; utilization 53.8%, SLVT
3.2% of 105,860 standard cells; scan shift through the 24 chains and the
four-state check after reset passed. The lane-phase report
(``doc/lane_phase.rst``) was written from run 014's phase runs: eight phases,
one signature, no overflow.

The equivalence proof of the final netlist against the RTL
(``make equiv-final``, added after the release commit and run on this
build) ended EQUIVALENT in 23 s; on a copy with one XOR made an XNOR it did
not pass (verification notes, Equivalence).

Hand-off views
==============

``make handoff`` of run 014 wrote these to ``build/handoff`` (copied from its
``MANIFEST.tsv``; run 014, commit b31008e). The first seven are committed in
``handoff/``. The SS and FF parasitics are one extraction, since the kit has
one set of RC rules.

========================  ===========  ================================================================
file                            bytes  SHA-256
========================  ===========  ================================================================
scrb.lef                      425,714  33d20343b8421f43b1c1798c64e073e630d7d0e55265f85bb5705c29b08a1ed7
scrb_SS.lib                 2,219,293  a89d0cfc8fea3cbda89668c678ff3bd016cf67250f09746a2820ef9496fdccbf
scrb_FF.lib                 2,214,341  0b2b0b9b6b210ed781064b730e006902dcbcbd9c97703d18e8340a0790ac1f81
scrb_func.sdc                   9,131  4df17c7a01b937eb69a0adc12f2b07fb11b6771974a1f15cc2a982cf03fed2ef
scrb_shift.sdc                  2,334  f561b8429fa811c1c0f8d41dde597530e1f680a2ca2fce175c96fef3a0d04476
scrb_budgets.sdc               98,257  ad2f2dd209a12917a299bf28415e7981fd7df83f335ce7da1f8e8cca1fc69fd6
scrb_clock_insertion.tsv        1,764  e02471c5a752816aa6e19a44e51de22487a99d7cff1d3f726f79dcb67b855556
scrb.gds                  162,206,296  6c69a0f99ca5ef9cddaf17644f0ae38fcb3e823c36b4e4faf4adc50ea34f344e
scrb.v                     14,271,876  4132b10471f685e8e6ad37cc2883b9d7f62af7cac4bd642c93e3478b0334e8ac
scrb_pg.v                  28,562,465  45f3039fb9476840ec6b0016bd8fd7496afbafbae900c80ad5356833bca5bb33
scrb_synth.v               12,048,000  552556f4db38b22116da8ea69634253afc69ac5a0fd445e254f715c2039a326c
scrb_SS.spef              175,003,984  f733502c18b77661d3acc7bde4419611c4483856216b46cf76df20d4c322471d
scrb_FF.spef              175,003,984  f733502c18b77661d3acc7bde4419611c4483856216b46cf76df20d4c322471d
========================  ===========  ================================================================
