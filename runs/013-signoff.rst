=================================================
013 Sign-off of the RTL frozen at 91c6df7
=================================================

RTL freeze: the RTL is frozen at commit 91c6df7. ``rtl/`` has not changed
since, and this run signs off that RTL. It differs from the freeze of run
011 in two ways. A copy read that completes with no burst is read again
instead of being copied to the spare with the poison pattern (design review,
D5), and each RTL assertion is held off until its domain's reset has been
seen, so that a random start state no longer fires them.

The layout takes the hold fixes of run 012 with one change. A 65 ps bound on
each SRAM's early clock had put the skew over every core_clk sink at
125.8 ps, because the routed SRAM clocks came about 50 ps earlier than the
placement estimate. The bound is now 15 ps, and only one SRAM went up a
level::

    clock tree: u_tracker.g_buffer\[0\].u_line_buffer.g_copy_macro\[0\].u_copy.u_macro 1 levels up, clock at 299.0 ps against the latest register at 312.8 ps, input setup 50.0 ps

The layout was rebuilt from synthesis (83,392 cells, 24,557 registers) with
``make final`` at 8 threads. The hand-off views were then built from it and
committed, and the whole sign-off ran on commit f9a81c0 with ``-j 6
--record``, in 105 minutes::

    SIGNOFF PASS scrb: 30 passed; not applicable: frozen, antenna, levels, record
    figures: ... synth_cells=83382 die_area_um2=54748 cell_area_um2=17247 power_mw=102.67
             setup_slack_ns=0.036721 hold_slack_ns=0.001497 timed_endpoints=1.0393e+05
             exceptions=27 excepted_endpoints=2342

The command's whole printout is kept beside this record
(``013-signoff.log``). ``record`` wrote a new row set of ``runs/signoff.csv``,
so it compared nothing. Rebuilt held the seven committed hand-off views equal
to the ones just built, and the four planted faults were each caught
(faults, 742 s). Coverage was 97.8% of lines and 96.7% of branches, the
mutants 28 of 30 and 19 of 20, and 165 of 76,808 RTL compare points rest
on random cycles (rtl). DRC found no violation in 115 of 574 windows, and
the workload's power was 102.7 mW.

Slack from the sign-off, in ps:

=========  =======  =======  =======
mode       corner   setup    hold
=========  =======  =======  =======
func       SS       +36.7    +25.3
func       TT       +192.7   +17.5
func       FF       +256.1   +4.8
shift      SS       +4576    +25.3
shift      TT       +4669    +11.8
shift      FF       +4721    +1.5
=========  =======  =======  =======

Functional setup at TT and FF is given as the run's report holds it; the
first version of this record gave +194.2 and +275.4 ps, which are not that
report's figures (corrected with run 014).

Shift hold at FF is the thinnest margin, at 1.5 ps. The flow's last report
gave +4.7 ps there, so the hold margin of 5 ps over the constraints'
uncertainty left less than the 3 ps gap that run 011 showed.

The project's own checks ran after it on the final DEF and the sign-off's
parasitics (layout sha1 4ee36322e99e), and all passed:

==================================  ======================  ======================
item                                run 011                 run 013
==================================  ======================  ======================
core_clk insertion / skew, SS       329.8 / 39.7 ps         328.6 / 47.4 ps
core_clk insertion / skew, FF       198.0 / 33.0 ps         190.2 / 28.2 ps
lane insertion, SS (20 clocks)      278.2 to 305.3 ps       284.9 to 309.1 ps
lane skew, SS / FF                  up to 10.4 / 6.9 ps     up to 9.2 / 6.8 ps
Gray buses, worst delay, SS / FF    160.5 / 126.6 ps        156.0 / 71.7 ps
Gray buses, worst spread, SS / FF   36.8 / 16.7 ps          26.0 / 11.5 ps
buffer data to the read mux, SS     436.9 ps                443.8 ps
scan shift, 24 chains               pass                    pass
four-state after reset              pass                    pass
SLVT share                          2.3% of 113,905         3.2% of 105,860
utilization, final                  55.0% (fail)            53.8% (pass)
hold cells                          18,817                  10,613
==================================  ======================  ======================

The clock-tree check's core_clk insertion is the latest sink, an SRAM clock
pin at 328.6 ps, and its skew is taken over the 19,365 registers (271.3 to
318.7 ps). The SRAM clock pins, read in a separate session with the same
scripts and parasitics, arrive at 292.2 to 328.6 ps at SS (171.7 to
190.2 ps at FF), so over every sink, the SRAMs included, the spread is
57.3 ps at SS and 30.6 ps at FF.

Of the 10,613 hold cells, 7,955 are the kit's hold delay cells. Global
routing left an overflow of 2 tracks on 2 edges, detailed routing ended with
no violations, and the ECO stage found no end under its margins and left
the routed database as it was.

After the run
-------------

The bench gained sections for the copy across a lane reset, scan mode, the
write queue under redirects and bursts on an untrained subchannel (commit
38baa17). On this run's layout the gate-level check was run again alone with
them and passed 24 of 24; the bench passed 37 of 37, and the mutants check
caught 29 of 30 and 19 of 20 (mutant 12 is now caught). The whole sign-off
was not run again with that bench.

Not run: the release run (``--release``). It needs a whole run of its own
after this recorded one.
