=================================================================
020 and 021 Release 1.2: build from a clean checkout, release run
=================================================================

Release 1.2 is commit d5bc4e2 (tag v1.2). Its RTL is the freeze at 91c6df7
with the D4 change of e1d7069; its layout is release 1.1's with the
functional ECO of run 019.

Run 020: ``make signoff``
=========================

A clean clone of 4417a5c, with ``build`` a link to an empty folder, ran
``make signoff RUN=020 SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` alone on
the machine (1 hour 36 minutes, 18.8 GB at most in one process, 28.0 GB in
use on the machine at most, sampled every 30 s).

- The base layout was rebuilt from ``flow/base``: its final DEF has sha1
  ed15af2ba25f, release 1.1's.
- The ECO stage repeated run 019 exactly (final DEF sha1 ef31c283a248,
  patched netlist e73a274fae99): 268 cells added, 185 removed, none moved or
  resized, 517 nets routed again, the four patched registers at +49.0 ps of
  setup at SS in the flow's timer.
- The hand-off views were built, and the seven committed ones are equal to
  them (manifest below); ``make handoff-sdc-check`` passed func and shift at
  SS and FF, with every endpoint judged.
- The sign-off command passed 30 checks and failed one (printout
  ``020-signoff.log``)::

    FAIL  faults       3 of 4 items passed, 638 s
            fail sync_one_stage: no item of crossings:synchroniser/g_lane[*].u_eb_read.read_gray went from pass to fail

  The planted synchronizer fault's build wrote the faulty RTL's synthesis
  over the base's final DEF, which the sign-off no longer reads, so the
  crossings check saw the ECO's unchanged layout. Commit 9f7cd25 makes that
  build write the RTL's own synthesis as the ECO's final DEF; with it the
  faults check passed 4 of 4 on the development build (554 s).
- Every own check passed and the proof of the final netlist against the RTL
  ended EQUIVALENT::

    own-checks: failed: none; open in signoff/pending: none
    Verdict: EQUIVALENT (exit 0)

- The lane-phase report and the Gray-bus table were written again
  (``doc/lane_phase.rst``, ``doc/gray_buses.rst``). The checkout had been
  moved to 9f7cd25 before the report was written, which is the commit that
  the report names; 9f7cd25 changes only the fault's build command.

The sign-off command was then run again on the same checkout (9f7cd25) and
build, ``signoff run signoff/scrb.toml -j 8 --record --out
build/signoff/scrb2`` (64 minutes, alone on the machine, printout ``020-signoff-again.log``)::

    PASS  frozen       7 of 7 items passed, 294 s
    PASS  faults       4 of 4 items passed, 614 s
    SIGNOFF PASS scrb: 31 passed; not applicable: antenna, levels, record

With ``--record`` the record check wrote its 19 figures to
``runs/signoff.csv`` (the layout's cell area, wire length, power, slack,
synthesized cells and timed ends changed with the ECO).

Run 021: ``signoff run signoff/scrb.toml --release``
====================================================

On the same checkout (9f7cd25, with ``runs/signoff.csv`` as run 020 had
written it) and build, ``signoff run signoff/scrb.toml --release -j 8 --out
build/signoff/release`` ran alone but for a landing-check run of the next
commit, started at low priority beside it (71 minutes; 35.1 GB in use on the
machine at most; ``021-release.log`` holds the printout)::

    PASS  frozen       7 of 7 items passed, 277 s
    PASS  faults       4 of 4 items passed, 667 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS scrb: 32 passed; not applicable: antenna, levels

Nothing was open or left out, and every recorded figure came within 2% of
``runs/signoff.csv``. Its figures equal run 020's. During run 020's second
sign-off command the machine held 39.2 GB at most, with the own checks, the
hold-cell table and a faults run of the development build beside it.

Hand-off views
==============

``make handoff`` of run 020 wrote these to ``build/handoff`` (its
``MANIFEST.tsv``; run 020, commit 4417a5c). The first seven are committed in
``handoff/``. The SS and FF parasitics are one extraction, since the kit has
one set of RC rules.

========================  ===========  ================================================================
file                            bytes  SHA-256
========================  ===========  ================================================================
scrb.lef                      425,714  99ac4ce92be3880ad959d03be3deee5022341474dc8a2a457398680713bd95bc
scrb_SS.lib                 2,220,554  5a8473b1361dd0883db9e8a3c9597aa7bd756f32588f75bc7a2691d2f2ffafb0
scrb_FF.lib                 2,212,430  ce9f56dccd456d91d7a6a8e95f284c73023862640b6a6436ef4b71550e192aeb
scrb_func.sdc                  14,161  f9857c47979831f0e85067c9891484f0f2afedcd8f67c0846f05b8035c525223
scrb_shift.sdc                  3,420  7eb57b2234f859eef16270521d4069bcf627c56f18af68bd9d66459f6600da48
scrb_budgets.sdc               98,257  ad2f2dd209a12917a299bf28415e7981fd7df83f335ce7da1f8e8cca1fc69fd6
scrb_clock_insertion.tsv        1,638  738539e154f002bb3ee1a82e1dd9705285ccbd3e71c639bce566f2ca8c10c0d0
scrb.gds                  159,028,472  9072b18e3ce402193880ff4b56afde899d70c274764fcdb5655f5e071e6fa7d6
scrb.v                     13,694,871  f6adfab38e78fcd72dd2fb0b4378848d6beacf435de6cfceddc984bc6e47d085
scrb_pg.v                  27,698,733  197106ea9f64a8a41bd509298526a09893c1bf8e0759ec38f363d9e9a1ff040b
scrb_synth.v               12,068,023  5633f2b9a08d1bcef69d234df41c6566871634dfffd80abf17f404e533ec600b
scrb_SS.spef              172,655,443  c0e8cc5b03a9b8bb08ce3d2a946298d8f152dc0bfb59cbca181c2a2b2c4bbe1f
scrb_FF.spef              172,655,443  c0e8cc5b03a9b8bb08ce3d2a946298d8f152dc0bfb59cbca181c2a2b2c4bbe1f
========================  ===========  ================================================================

Sign-off figures of run 020 against release 1.1
===============================================

Slack in ps, the sign-off's setup and hold items (output checks aside):

============================  ================================  ================================
item                          release 1.1 (run 018)             release 1.2 (run 020)
============================  ================================  ================================
setup, func, SS / TT / FF     +50.0 / +212.2 / +273.0           +50.4 / +212.5 / +272.4
hold, func, SS / TT / FF      +34.2 / +20.6 / +6.5              +34.2 / +20.6 / +6.5
setup, shift, SS / TT / FF    +4,660.9 / +4,726.0 / +4,761.9    +4,660.6 / +4,725.7 / +4,761.5
hold, shift, SS / TT / FF     +29.3 / +20.6 / +6.5              +29.5 / +20.6 / +6.5
============================  ================================  ================================

No setup, hold or recovery item is thinner than release 1.1's by more than
0.6 ps. The output checks at SS moved most, both by less than 3 ps and
outside the ECO: output setup at ``fe_req_addr[2]`` +88.3 against +91.0 ps,
output hold at ``phy_wr_data[237]`` +123.5 against +126.5 ps. The worst
functional setup path at SS is ``u_tracker.entry_done_sent[8]`` to
``u_tracker.fe_req_op[4]``, outside the ECO. Power 101.45 mW (101.45), IR
drop 0.99% and 0.96% (the same), DRC 0, LVS 0 shorts and 0 opens, coverage
98.0% of lines and 97.2% of branches, mutants 29 of 30 and 19 of 20, gate
simulation 24 of 24, port-register skew at most 14.5 ps (core_clk, SS). The
sign-off's timed ends rose from 103,926 to 104,006: the 80 clock gates' SE
checks that the new shift constraints time. The frozen check counts 844
nets with changed wires, against the 517 that the ECO stage routed again:
detailed routing also moved wires of neighbouring nets to clear the new
ones.
