=====================================
023 The 2.0 layout at 909 ps
=====================================

The 2.0 layout is built afresh from ``rtl/`` (D4's fix included) with the
functional constraints at 909 ps (``SCRB_GRADE`` 8800): synthesis, scan,
floorplan, grid, placement, clock trees, routing, the routed ECO stage and
the GDS. Outline, pins and pin order are release 1.2's, so the LEF abstract
is unchanged (``make handoff-commit`` left ``handoff/scrb.lef`` as it was).
Three layouts were routed; each fix came from a sign-off or flow report of
the one before.

Layouts
-------

======  ====================================================  =========  =========  ============
layout  change                                                SS setup   FF hold    final DEF
======  ====================================================  =========  =========  ============
1       first build at 909 ps, with 27 spare-cell clusters    +13.6 ps   +7.0 ps    df619e2d49f7
2       spare flip-flops' clocks tied; scan_en and scan_mode  -0.4 ps    +6.0 ps    (overwritten)
        buffered at their pins; routed ECO kept 0 ps of
        setup
2b      the routed ECO stage keeps 10 ps of setup; rebuilt    +11.2 ps   +6.0 ps    (overwritten)
        from the tree once the shift constraints left the
        spare flip-flops' SE alone (the same figures)
3       spare flip-flops clocked from the core tree's root    +24.1 ps   +6.8 ps    ddacb0d50ef5
        (free for the tree builder)
======  ====================================================  =========  =========  ============

Slack in the table is the flow's final report (extracted, functional mode).
Synthesis at 909 ps gave 82,751 cells (24,557 registers), and its estimate
of the layout met 909 ps with 1 ps to spare. Layout 3 reached +20.2 ps after
the tree and +14.9 ps on the global routes at SS, with 7 tracks of overflow
(as release 1.1's flow had); detailed routing ended with no violation, and
the routed ECO stage took 32 ends under its margins (10 ps setup, 3 ps hold)
to none.

Sign-off of layout 1 (``signoff run signoff/scrb_8800.toml``, 102 minutes):
25 checks passed, among them slack (39 of 39 at 909 ps in both modes and
three corners), clocks (73 of 73), power (24 of 24, the bench's workload at
0.909 ns), bench (37 of 37) and faults. It failed:

- structure, constrained: the 54 spare flip-flops' clock pins, undriven in
  layout 1 and tied low in layout 2, are registers without a clock. Layout 3
  clocks them from the core tree.
- electrical: ``scan_en`` reached a scan flip-flop with no buffer, since
  port buffering passes over inputs under case analysis. Layouts 2 and 3
  buffer both scan controls at their pins.
- rebuilt: the hand-off views were release 1.2's.
- record: no row for ``scrb_8800`` yet.
- rtl: 2,179 of 22,828 registers and 158 SRAM inputs "differ from the RTL",
  with 1,744 RTL registers (``u_error_log.counter``, ``queue``,
  ``u_tracker.delay_slot``, ``stage_owner``) left without a partner. The
  same check under ``signoff/scrb.toml`` (design description at 1.0 ns) on
  the same netlist passed (7 of 7, 168 of 76,812 points on random cycles,
  17 minutes), and ``make equiv-final`` proved that final netlist equal to
  the RTL (EQUIVALENT). Only the design description differed: at 0.909 ns
  the bench's clock is 910 ps with half periods of 455 ps. The DDR5-8800
  description now gives 0.908 ns, which halves exactly and stays under the
  909 ps that the constraints time.

The floorplan check failed on layout 1's placement (54 spare clocks not tied)
and passes on layout 3's: 51.7% of the core, 24 chains of 1,005 to 1,006
flip-flops, 540 spare cells in 27 clusters.

Sign-off of layout 3
--------------------

``signoff run signoff/scrb_8800.toml --record`` (build/signoff/scrb_8800,
105 minutes, beside the DDR5-8000 run for its second half): 28 checks
passed, 2 failed, and frozen, antenna, levels and record had nothing to
judge (record wrote its 19 figures to ``runs/signoff.csv``).

============================  ==============================================
item                          DDR5-8800 (909 ps)
============================  ==============================================
setup, func, SS / TT / FF     +30.4 / +162.0 / +206.8 ps
hold, func, SS / TT / FF      +22.1 / +13.3 / +6.6 ps
shift setup / hold            +4,668 / +4,745 / +4,775; +22.1 / +13.3 / +6.6
output setup / hold, SS       +81.6 ps (``fe_req_addr[28]``) / +95.5 ps
port registers to the mean    42.2 ps SS, 28.7 TT, 21.4 FF (bar 45.5 ps)
power, workload at 0.908 ns   111.8 mW at TT
IR drop                       1.09% VDD, 1.06% VSS
coverage, mutants             98.1 / 97.3%; 29 of 30, 18 of 20
============================  ==============================================

The two failures::

  FAIL  sdc   23 of 44 items passed
        fail target/core_clk: 0.909 ns (at most 0.908), the shortest period
        of any mode, against the design's target_ns
  FAIL  rtl   4 of 6 items passed
        fail registers: 2177 of 22828 registers' next states differ from the RTL

- sdc: the design description then gave 0.908 ns as the target as well as
  the bench's period, and the check holds the constraints' 909 ps to the
  target. The description now keeps the bench at 0.908 ns and the target at
  0.909 ns (commit 77a48a0).
- rtl: the same failure as on layout 1, with 0.908 ns. Run alone (``--only
  rtl``) on the same netlist, the check passed under ``scrb_8800.toml`` as
  committed, under ``scrb.toml`` with the DDR5-8800 description, and under
  ``scrb_8800.toml`` with ``design.json`` (7 of 7 each, 165 of 76,812
  points on random cycles, 13 minutes each). It failed only inside a whole
  run that had other heavy runs beside it (layout 1: the flow's layouts;
  layout 3: the DDR5-8000 sign-off), where it took 75 minutes and left the
  multi-dimensional registers unpaired. ``make equiv-final`` proves the
  netlist equal to the RTL (EQUIVALENT). The release runs go alone.

``signoff run signoff/scrb.toml --record`` on the same layout (build/signoff/scrb,
DDR5-8000, 2 h 16 min beside the other run and the rtl-only runs) gave
SIGNOFF PASS, 30 checks passed: setup +96.0 / +235.3 / +297.8 ps (SS and TT
on the 500 ps bound of lane 4's buffer read), hold as at 909 ps, output
setup +172.6 ps, power 101.7 mW, IR 0.99 / 0.96%, mutants 29 of 30 and 19 of
20, rtl 7 of 7 inside the whole run.

Mutant 104 (``rtl/tracker.sv:685``, the set of ``entry_pending`` on
allocation stuck at 0) survives the bench at the DDR5-8800 period; see the
verification notes.

Ten worst paths before and after
--------------------------------

Before: run 022's table (release 1.2's layout at 909 ps, worst -40.6 ps).
After: ``make failing-paths TABLE_SLACK_MAX_PS=60`` on layout 3 with the
DDR5-8800 sign-off's SS parasitics reads 53 endpoints under 60 ps and none
under 0. The worst path into an SRAM input is at +109.1 ps (run 022: -15.7
ps). The launch clock still arrives after the capture clock on the worst
paths (24 to 45 ps), but synthesis and repair at 909 ps left their data
paths shorter: 660 to 693 ps among the ten worst, against 599 to 735 ps on
release 1.2's layout.

.. list-table:: Ten worst paths after, SS (generated by make failing-paths)
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - cells
     - data (ps)
     - wire (ps)
     - length (um)
     - launch - capture (ps)
     - cause
   * - 30.4
     - ``u_tracker.entry_phase[21][2]$_DFFE_PP_/QN``
     - ``u_tracker.fe_req_addr[45]$_DFFE_PP_/D``
     - 18
     - 671.1
     - 13.5
     - 89
     - 28.5
     - meets
   * - 32.5
     - ``u_tracker.entry_phase[21][2]$_DFFE_PP_/QN``
     - ``u_tracker.fe_req_addr[48]$_DFFE_PP_/D``
     - 20
     - 675.1
     - 10.7
     - 73
     - 24.3
     - meets
   * - 35.0
     - ``g_subchannel[0].u_write_path.redirect_queue_head[0]$_DFFE_PP_/QN``
     - ``g_subchannel[0].u_write_path.redirect_valid$_DFF_P_/D``
     - 19
     - 687.3
     - 3.4
     - 26
     - 44.8
     - meets
   * - 37.1
     - ``u_tracker.entry_phase[21][2]$_DFFE_PP_/QN``
     - ``u_tracker.fe_req_addr[53]$_DFFE_PP_/D``
     - 19
     - 664.1
     - 11.8
     - 78
     - 28.5
     - meets
   * - 37.9
     - ``u_tracker.entry_phase[21][2]$_DFFE_PP_/QN``
     - ``u_tracker.fe_req_addr[40]$_DFFE_PP_/D``
     - 20
     - 669.1
     - 13.3
     - 79
     - 25.4
     - meets
   * - 40.3
     - ``u_tracker.entry_phase[21][2]$_DFFE_PP_/QN``
     - ``u_tracker.fe_req_addr[47]$_DFFE_PP_/D``
     - 20
     - 667.1
     - 12.1
     - 69
     - 25.3
     - meets
   * - 40.3
     - ``u_tracker.entry_phase[21][2]$_DFFE_PP_/QN``
     - ``u_tracker.fe_req_addr[56]$_DFFE_PP_/D``
     - 18
     - 661.1
     - 12.2
     - 83
     - 28.7
     - meets
   * - 41.1
     - ``u_tracker.entry_phase[21][2]$_DFFE_PP_/QN``
     - ``u_tracker.fe_req_addr[44]$_DFFE_PP_/D``
     - 18
     - 660.1
     - 13.2
     - 83
     - 28.6
     - meets
   * - 42.4
     - ``u_regs.copy_first[0]$_DFFE_PP_/QN``
     - ``u_sparing.state[1]$_DFFE_PP_/D``
     - 24
     - 692.6
     - 2.1
     - 39
     - 36.9
     - meets
   * - 42.6
     - ``u_error_log.clear_subchannel$_DFF_P_/QN``
     - ``u_error_log.counter[0][2][10][15]$_DFF_P_/D``
     - 18
     - 689.9
     - 5.3
     - 22
     - 44.1
     - meets
