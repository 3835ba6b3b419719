=================================================
029 Sign-off of release 2.2 under both grades
=================================================

Run 029 signs off release 2.2's layout of run 028 (final DEF sha1
972436f86f15) in the build folder of run 028, at commit 720f33f, whose
sources, constraints, flow settings, configurations and hand-off views are
those of release 2.2 (later commits change documents, records and the
pending list only). ``make signoff-command SIGNOFF_FLAGS=--record
SIGNOFF_RUN_JOBS=8`` ran the DDR5-8800 configuration and then the
DDR5-8000 one. The layout, the hand-off views and their constraint check,
the own checks and the proof of the final netlist had been run in run 028
on the same layout, so ``make signoff`` was not called as one command. For
the first 40 minutes of the DDR5-8800 run the landing checks ran beside it
on a fresh clone (34.6 GB in use at most, sampled every 30 s); the
DDR5-8000 run was alone.

Verdicts
--------

::

  SIGNOFF FAIL scrb_8800 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record
  SIGNOFF FAIL scrb (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record

Both runs wrote their 19 figures to ``runs/signoff.csv`` (``--record``),
so the record check was not applicable.

The RTL check
-------------

The check compares the final netlist with the patched RTL register by
register. It failed at both grades on the same points (6,115 lines of
``points.txt``, ten of them different, all undecided syndrome registers)::

  fail registers: 2177 of 22968 registers' next states differ from the RTL: u_error_log.reg_rdata[0], ...
  fail macros: 158 of 1826 macro inputs differ from the RTL: u_tracker.g_buffer[1].u_line_buffer.u_scrub.u_macro/addr_in[1], ...
  note: 1744 registers of the RTL have no partner: u_tracker.delay_slot[0][28], ...
  note: 1805 registers of the final netlist have no partner: scan_lockup_0_0, ...

The 1,744 RTL registers without a partner are 1,408 bits of
``u_error_log.counter``, 256 of ``u_error_log.queue``, 60 of
``u_tracker.delay_slot`` and 20 of ``u_tracker.stage_owner``; the netlist's
are the same arrays under synthesis's names
(``u_error_log.counter[0][0][0][0]`` against the RTL reader's
``u_error_log.counter[1][703]``) and the 61 lockup latches. Release 2.0's
synthesis names these registers in the same way and passed the check (runs
024 and 025), and so did release 2.1's ECO on that netlist (run 027). Run
023 met the same failure with a design description at 0.909 ns, which 0.908
ns cured; the DDR5-8800 description is still at 0.908 ns. 232 registers
are undecided, among them the command queue's new ``walk_reads`` of
subchannel 1. The cause was not found in this session. The sign-off's
equiv check (final netlist against its synthesis) passed at both grades,
and ``make equiv-final`` proved the final netlist equal to the patched RTL
(run 028), which stands in. Both items stand in ``signoff/pending``.

Figures
-------

Slack in ps from the sign-off:

============================  ===============================  ===============================
item                          DDR5-8800 (909 ps)               DDR5-8000 (1000 ps)
============================  ===============================  ===============================
setup, func, SS / TT / FF     +37.8 / +142.6 / +188.7          +70.4 / +210.9 / +279.7
hold, func, SS / TT / FF      +20.3 / +13.0 / +5.3             +20.3 / +13.0 / +5.3
setup, shift, SS / TT / FF    +4,636.0 / +4,722.0 / +4,766.6   +4,636.0 / +4,722.0 / +4,766.6
output setup / hold, SS       +62.6 / +89.4                    +153.6 / +89.4
port registers, core_clk, SS  18.3 (bar 45.5)                  18.3 (bar 50)
power in the workload         112.0 mW                         101.9 mW
IR drop, VDD / VSS            1.09% / 1.06%                    0.99% / 0.96%
============================  ===============================  ===============================

Release 2.0 (run 024) gave +30.4 ps of setup and +6.6 ps of hold at
DDR5-8800, and 42.2 ps of port-register offset. Both runs: DRC 0 (115 of
574 windows), LVS 0 shorts and 0 opens, hand-off views 7 of 7, gate
simulation 24 of 24, planted faults 6 of 6 (``late_read_not_held`` caught
by the sparing run through ``fill_redirect_apart``), clocks 73 of 73,
83,099 synthesized cells, 98,604 placed, 52.8% utilization, 104,578 timed
ends. Coverage 98.4% of lines and 98.0% of branches at DDR5-8800
(the same at DDR5-8000); mutants 30 of 30 and 19 of 20 at both grades,
survivor 93. The twelve bench runs took 47 s (DDR5-8800) and 49 s
(DDR5-8000) inside the whole runs, over the design description's 40 s.

The lane-phase report was written again from the DDR5-8800 bench
(``doc/lane_phase.rst``): the same table as release 2.1's.

Not run
-------

The release runs (``--release``) and a ``make signoff`` from a clean
checkout were not made. ``make own-checks-bad`` was run for the new
clock-tree case only (run 028, on the 2.0 layout).
