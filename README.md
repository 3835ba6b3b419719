# Firethorn-SCRB

Firethorn-SCRB is the read, write, patrol-scrub and sparing datapath of one DDR5 channel of a server
memory controller. It takes twenty PHY read lanes on their own strobe-derived clocks through elastic
buffers into the core clock, corrects any one failed x4 device with a Reed-Solomon RS(10,8) chipkill
code, returns corrected lines to the channel's front end at 512 bits per core cycle, encodes write
data for the PHY, and runs a patrol scrub and a copy of a failing rank to a spare rank under live
traffic. It comes in two speed grades from one layout: DDR5-8000, with the core clock and every lane
clock at 1.0 GHz (64 GB/s), and DDR5-8800 at 1.1 GHz (70.4 GB/s). It is one flat block, `scrb`, on
the ASAP7 kit, with ten SRAM macros.

![Placement of scrb by unit, with the SRAM macros named and the pin field on the south edge](doc/placement.png)

The clock trees (core_clk and two lane trees), the scan_clk tree (trunk, taps and the 22 clock
multiplexers) and the global-route density are in `doc/clocks.png`, `doc/scan_clock.png` and
`doc/congestion.png`. `doc/layout.png` shows the routed layout of the lane 9 slice and the tracker beside
it, with each routing layer in its own colour. All five come from the 2.0 layout of run 023 (final DEF
sha1 ddacb0d50ef5).

## State

**Release 2.0 is commit da46cdd (tag v2.0): one layout signed off under both speed grades, DDR5-8800
and DDR5-8000, with SIGNOFF PASS in every run of the release procedure.** From a clean checkout of
da46cdd, run 024 (`make signoff RUN=024 SIGNOFF_FLAGS=--record`, alone and uninterrupted) rebuilt the
layout bit for bit (final DEF sha1 ddacb0d50ef5) and gave SIGNOFF PASS for both configurations (30
passed each), every own check passing and the final netlist proved equal to the RTL; run 025, the
release runs on that build, gave SIGNOFF PASS for `scrb_8800` (31 passed) and for `scrb` (31 passed)
(`runs/024-release.rst`, printouts `runs/024-signoff.log` and `runs/025-release.log`). The figures
below are run 024's, equal to run 023's on the same layout (built with the settings of commit 0dbf906).
Release 1.2 (commit d5bc4e2, tag v1.2) is the release before.

Done for 2.0:

- Both grades' sign-off configurations: `signoff/scrb.toml` (DDR5-8000) and `signoff/scrb_8800.toml`
  (DDR5-8800, locked limits), sharing `signoff/scrb_common.toml`. The functional constraints take the
  core and lane clock period from the grade (`SCRB_GRADE`: 8000 for 1000 ps, 8800 for 909 ps). The
  DDR5-8800 design description runs the bench at 0.908 ns (the Makefile's `design-8800` says why).
- Run 022: release 1.2's layout timed at 909 ps before any change: -40.6 ps at SS on 137 endpoints,
  by unit and cause (`runs/022-baseline-909.rst`). No path needed an RTL change, and the RTL is the
  release 1.2 RTL.
- Run 023: a new layout, built at 909 ps from synthesis to GDS with the outline, pins and pin order of
  release 1.2 (the LEF abstract is unchanged), carrying 540 spare cells in 27 clusters for metal-only
  ECOs (`runs/023-layout-909.rst`). It meets every timing target of both grades in the sign-off
  command and the project's own checks; the whole sign-off of each grade on it is in the table below.
- The hand-off views per grade (`handoff/grade_8000`, `handoff/grade_8800`, shared views in
  `handoff/`), the specification's and plan's grade sections, the integration notes per grade, the
  design review's rows G1 to G5 (`doc/design_review.rst`).
- The release procedure: runs 024 and 025 above. What stays open is listed under Open.

Release 1.2 stays buildable from its tag: check out v1.2 (for example `git worktree add ../scrb-1.2
v1.2`), make its `build` a fresh folder, and run `make signoff RUN=LABEL` there, then `signoff run
signoff/scrb.toml --release`. The locked bench equals v1.2's `tb/`; the lock now also holds
`signoff/scrb_8800.limits.toml`, which release 1.2's configuration does not include, so the lock check
of a v1.2 checkout needs that file copied in beside it, as every checkout of main has it. Release 1.1
(fcab5db, tag v1.1) likewise. The tags are local to this repository's history.

## Targets and results

Sign-off figures are the sign-off command's in run 024 (`build/signoff/scrb_8800` and
`build/signoff/scrb` of the release build; the same as run 023's and run 025's on this layout); own
checks read the DDR5-8800 run's extracted parasitics. Release 1.2's figures
are those of runs 020 and 021 (1.0 GHz).

| target | limit | release 1.2 (1.0 GHz) | 2.0 layout, DDR5-8800 (909 ps) | 2.0 layout, DDR5-8000 (1000 ps) | source |
|---|---|---|---|---|---|
| setup, func, SS / TT / FF | 0 ps or better | +50.4 / +212.5 / +272.4 ps | +30.4 / +162.0 / +206.8 ps | +96.0 / +235.3 / +297.8 ps (SS and TT on the 500 ps bound of a lane's buffer read) | sign-off slack |
| hold, func, SS / TT / FF | 0 ps or better | +34.2 / +20.6 / +6.5 ps | +22.1 / +13.3 / +6.6 ps | +22.1 / +13.3 / +6.6 ps | sign-off slack |
| setup / hold, shift, SS / TT / FF | 0 ps or better | +4,661 / +4,726 / +4,762; +29.5 / +20.6 / +6.5 ps | +4,668 / +4,745 / +4,775; +22.1 / +13.3 / +6.6 ps | +4,668 / +4,745 / +4,775; +22.1 / +13.3 / +6.6 ps | sign-off slack |
| output setup / hold, func, SS (worst port) | 0 ps or better | +88.3 / +123.5 ps | +81.6 (`fe_req_addr[28]`) / +95.5 ps | +172.6 (`fe_req_addr[28]`) / +95.5 ps | sign-off slack |
| port registers to their clock's mean | 45 ps at 909 ps, 50 ps at 1000 ps | at most 14.5 ps | at most 42.2 ps (core_clk at SS; 28.7 TT, 21.4 FF; lanes under 2 ps) | at most 42.2 ps (core_clk at SS; 28.7 TT, 21.4 FF) | sign-off clocks |
| power in the workload (SRAMs at 3.3 mW each at 1.1 GHz, 3.0 mW at 1.0 GHz) | logic allowance 100 mW at 1.0 GHz | 101.45 mW | 111.8 mW (bench clock 0.908 ns) | 101.7 mW | sign-off power |
| energy per corrected data bit in the workload | reported | 0.198 pJ | 0.198 pJ | 0.199 pJ | power / (512 bits x clock) |
| static IR drop per rail | 3% | 0.99% VDD, 0.96% VSS | 1.09% VDD, 1.06% VSS | 0.99% VDD, 0.96% VSS | sign-off ir |
| core_clk insertion / skew at SS | 350 / 80 ps | 327.6 / 47.0 ps | 301.2 / 63.3 ps (FF: 181.2 / 35.5 ps) | same layout | scripts/clock_tree_report.tcl |
| lane_clk insertion / skew at SS, each of 20 | 350 / 80 ps | 100.4 to 111.4 / at most 9.3 ps | 89.1 to 105.1 / at most 8.5 ps (FF: at most 63.9 / 8.3 ps) | same layout | scripts/clock_tree_report.tcl |
| scan_clk at the registers, shift (mean by multiplexer) | balanced | 295.0 to 315.9 ps SS | 261.8 to 291.1 ps SS, 155.3 to 176.8 ps FF | same layout | scripts/scan_clock_report.tcl |
| Gray buses: delay / spread, SS and FF | 600 / 150 ps | at most 172.2 / 40.7 ps SS | at most 165.8 / 44.4 ps SS, 76.3 / 20.1 ps FF (all 40) | same layout | scripts/gray_bus_table.tcl |
| buffer data to the core read mux, SS | 800 ps (SDC 500 ps) | at most 384.3 ps | at most 374.8 ps | same layout | scripts/buffer_read_delay.tcl |
| hold cells | at most 5,300 | 3,465 | 2,913 inserted (1,090 port input buffers more sized to delay cells in place) | same layout | `make hold-cell-table` |
| utilization, placed / final | 52% (2 points allowed), final at most 54% | 51.6% / 52.8% | 51.7% / 52.7%, spare cells included | same layout | scripts/check_floorplan.tcl, scripts/util_vt.tcl |
| SLVT share of cells | at most 28% | 2.4% of 98,679 | 4.5% of 98,000 (about 4,400) | same layout | scripts/util_vt.tcl |
| spare cells for metal-only ECOs | integration notes' plan | none | 540 in 27 clusters, tied, unchained | same layout | flow/spares.tcl, scripts/check_floorplan.tcl |
| demand read latency, lane pin to fe_rd | 14 core cycles | 9 cycles (8.66 ns) | 9 cycles (7.74 ns) | 9 cycles (8.66 ns) | bench |
| throughput, corrected data bits per core cycle | 512 | 512 | 512 (70.4 GB/s) | 512 (64 GB/s) | bench `+test=workload` |
| lane phases: eight offsets under slow drift | identical data, no overflow | all eight pass | all eight pass, read latency 8 to 9 cycles (run 024) | the eight phase runs pass | bench `+test=phase`, `doc/lane_phase.rst` |
| coverage, lines / branches; mutants all / control | 90% / 90%; 85% / 70% | 98.0 / 97.2%; 29 of 30 / 19 of 20 | 98.1 / 97.3%; 29 of 30 / 18 of 20 (survivors 9, 94, 104) | 98.0 / 97.2%; 29 of 30 / 19 of 20 (survivors 9, 94) | sign-off coverage, mutants |
| equivalence: final to synthesis; final to RTL | proved | proved; 166 points on random cycles | proved; 165 points on random cycles (the RTL check passed in runs 024 and 025) | proved; the RTL check passes (165 points on random cycles) | sign-off equiv and rtl |
| final netlist proved equal to the RTL (`make equiv-final`) | EQUIVALENT | EQUIVALENT | EQUIVALENT | same layout | `make equiv-final` |
| gate-level simulation; planted faults | every run; each caught | 24 of 24; 4 of 4 | 24 of 24; 4 of 4 | 24 of 24; 4 of 4 | sign-off gatesim, faults |
| DRC, LVS | no violation; no short or open | 0; 0 and 0 | 0; 0 and 0 | same layout | sign-off drc, lvs |
| hand-off constraints read alone | no error, no unconstrained port or endpoint | pass | pass: func at both grades and shift, SS and FF | both grades | `make handoff-sdc-check` |
| die area | at most 54,750 um2 | 54,748 um2 | 54,748 um2 (405.54 x 135.0 um), pins and abstract unchanged | same layout | sign-off goals |
| instances | about 53,000 | 83,464 synthesized; 98,679 standard cells | 82,751 synthesized (24,557 registers); 98,000 standard cells | same layout | synthesis and flow |

Verdicts of the release procedure on layout 3 (commit da46cdd): run 024's `signoff run
signoff/scrb_8800.toml --record` and `signoff run signoff/scrb.toml --record` each gave **SIGNOFF
PASS**, 30 checks passed (frozen, antenna, levels and record had nothing to judge; record wrote the
19 figures of each, as committed); run 025's `signoff run signoff/scrb_8800.toml --release` and
`signoff run signoff/scrb.toml --release` each gave **SIGNOFF PASS**, 31 checks passed (record 21 of
21 items), nothing open or left out. At DDR5-8000 on the same layout, no hold or output-check slack
is thinner than at DDR5-8800, since hold does not depend on the period; against release 1.2
the thinner ones are listed under Open with their cause. The setup margin at 909 ps lies on the
request port's address registers (+30.4 ps at SS); the worst setup path into an SRAM input is at
+109.1 ps.

## What changes for the integrator

- Pins, supply pins, die and the abstract (`handoff/scrb.lef`): unchanged from release 1.2, so a top
  can take either grade.
- Each grade has its own functional constraints, timing models (libraries `scrb_8000_SS`/`_FF` and
  `scrb_8800_SS`/`_FF`), budgets and clock insertion in `handoff/grade_8000` and `handoff/grade_8800`;
  the shift constraints and the LEF serve both (`handoff/README.rst`).
- Clock insertion is lower than release 1.2's (core_clk mean 213.7 ps at SS, against 241.7 ps), the
  same at both grades (integration notes, Hand-off).
- The PHY's lane-to-lane skew must keep within 909 ps at DDR5-8800 (1,000 ps at DDR5-8000), and the
  drift limits are given in ps for each grade (interface specification, Training and Lane window;
  integration notes, Speed grades).
- The netlist carries 540 spare cells (`spare_*`) for metal-only ECOs (integration notes, ECOs and
  spare cells).

## Hand-off

| what | where |
|---|---|
| GDS, final netlist with and without supply pins, synthesized netlist, parasitics at SS and FF, manifest with sizes and SHA-256 | `build/handoff`, built by `make handoff` |
| LEF abstract and shift SDC (both grades) | `handoff/` |
| functional SDC, Liberty at SS and FF, port budgets, clock insertion, per grade | `handoff/grade_8000`, `handoff/grade_8800` |
| Gray-bus table, all 40 buses at SS and FF | `doc/gray_buses.rst` (run 023) |
| lane-phase report at the DDR5-8800 period | `doc/lane_phase.rst` (run 024) |
| integration notes: pins, clocks, port timing, resets, power, scan, speed grades, front-end obligations, spare cells | `doc/integration.rst` |

## Open

- The sign-off's RTL check failed inside both whole DDR5-8800 runs of run 023 (2,177 registers "differ",
  1,744 multi-dimensional RTL registers left unpaired), which had other heavy runs beside them, and
  passed on the same netlist when run alone, in the whole DDR5-8000 run, and in the whole runs of the
  release procedure (runs 024 and 025, alone on the machine). The cause of the failures is not proved;
  `make equiv-final` proves the final netlist equal to the RTL (EQUIVALENT).
- The port registers of core_clk lie up to 42.2 ps from the clock's mean at SS (bar 45.5 ps at 909 ps,
  aim 15 ps; release 1.2: 14.5 ps), latest at the read path's `rd_data` registers. The same spread takes
  output hold at SS from +123.5 to +95.5 ps. Hold in functional mode at SS and TT is thinner than
  release 1.2's (+22.1 against +34.2 ps, +13.3 against +20.6 ps): a new layout, whose hold repair aims
  at FF, where it gives +6.6 against +6.5 ps.
- Mutant 104 (the tracker's pending-redirect count) survives the bench at the DDR5-8800 period and is
  caught at 1000 ps; the bench is locked (verification notes, Surviving mutants).
- The DDR5-8800 bench runs at 0.908 ns, since 0.909 ns gives a 910 ps clock; its target stays 0.909 ns.
- The bench prints no trained offset per lane, so the lane-phase table gives read latency and overflow
  at each phase and the plan gives the margins by offset (design review, G4).
- The design is about 1.6 times the specification's estimate of 53,000 instances, and depth 4 fails the
  reset run of the bench.
- D1 of the design review stays open: a hit holds its write-data slot to n+RL+5 (design review, RTL as
  built). The 2.0 layout is a new layout, but the RTL is release 1.2's, so D1 is not closed.
- The bench catches D4 on release 1.1's RTL only through the line buffer's `fill_redirect_apart`
  assertion (verification notes, Known misses); the bench is now locked.
- The D4 case extends the listed sparing run rather than adding a run, since the sign-off takes at most
  twelve bench runs.
- The lanes' scan_clk taps are balanced on placement estimates; the core tree is the tree builder's,
  from the clock multiplexer, not the plan's hand-drawn trunk.
- Mutants 9 and 94 survive the bench at both grades (verification notes, Surviving mutants).
- The sign-off's RTL check rests some compare points (syndrome and check-symbol registers) on random
  cycles; `make equiv-final` proves the whole final netlist against the RTL. Its bad case on a parity
  tree ends as no answer (INCONCLUSIVE); a swapped gate elsewhere is refuted (`make equiv-final-bad-gate`).
- The SRAMs have typical timing views only, so paths through them are estimates, derated by 10%; the
  hand-off timing models use one extraction for SS and FF, since the kit has one set of RC rules.
- The hand-off constraints name one reference pin per port group for both corners. The two grades'
  timing models differ only in their library names and the period their constraints give.
- The spare flip-flops are clocked from the core tree and add 54 sinks; a metal-only ECO that uses
  one connects its D and QN only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the synthesizable RTL, one module per file; `rtl/scrb.sv` is the top |
| `models/` | behavioural models of the three SRAM macros, for simulation only |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the copy protocol and the tracker pipeline (`make model`) |
| `constraints/` | the SDC of each mode: `func.sdc` (its period from the grade) and `shift.sdc` |
| `flow/` | floorplan, pins, power grid, scan, spare cells, placement, clock tree, routing and routed-ECO scripts and settings (the functional ECO of release 1.2 stays at tag v1.2) |
| `tools/` | the synthesis script, the make include and the notes on the tools that run each step |
| `signoff/` | the sign-off configuration of each grade (`scrb.toml`, `scrb_8800.toml`, with `scrb_common.toml`), the locked limits and, while anything is open, the pending list |
| `scripts/` | the project's own checks, the hand-off and picture scripts, and the landing script |
| `handoff/` | the small hand-off views for the top level: LEF and shift SDC shared, and per grade (`grade_8000/`, `grade_8800/`) the functional SDC, Liberty at SS and FF, budgets and clock insertion |
| `tests/cases/` | bad inputs on which the project's own checks must fail |
| `tests/faults/` | the deliberate test bugs that the sign-off plants |
| `doc/` | the plan, the interface specification, integration notes, verification notes, the review table, the Gray-bus and lane-phase reports and the pictures |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off's recorded figures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function sign-off of the DDR5-8000
configuration (lock, design.json, the testbench runs, coverage and mutants), the flow through global
placement with its checks, the equivalence proof of that netlist against the RTL, the early sign-off
of the DDR5-8800 configuration on the placed DEF, the bench again at the DDR5-8800 period, and the
floorplan check.

`make signoff RUN=LABEL` builds the layout to GDS from a clean checkout at the DDR5-8800 grade
(synthesis, floorplan, scan, placement with the spare cells, clock trees with the scan_clk tree and
the chains stitched again, routing, the ECO stage on the routed database, fill and the GDS merge),
builds both grades' hand-off views and reads their constraints alone (`make handoff-sdc-check`), runs
the whole sign-off command for `signoff/scrb_8800.toml` and then for `signoff/scrb.toml`
(`SIGNOFF_FLAGS=--record` writes their figures to `runs/signoff.csv`), then the project's own checks
and the final-netlist equivalence proof whatever the verdicts, and writes the lane-phase report from
the DDR5-8800 bench. `SCRB_GRADE=8000` builds a layout at the 1000 ps constraints instead (variant
`g8000`). `make handoff` builds the views in `build/handoff` with a manifest, and `make
handoff-commit` copies the small ones to `handoff/`. `make pictures` draws the five pictures. `make
hold-cell-table` and `make power-groups` give the hold cells by class and by mode and corner, and the
workload power by group, of a sign-off run; `make failing-paths` sorts the setup paths under a slack
bound by unit and cause; `make sync-resolution` tabulates each synchronizer's resolution time at both
grades. `make own-checks-bad` shows each own check failing on a bad input, `make
handoff-sdc-check-bad` and `make handoff-sdc-check-bad-shift` the constraint check, `make
sync-resolution-bad` the synchronizer table, `make check-floorplan-bad` the floorplan check, and
`make icg-shift-case-bad` the clock gate that the open timers leave unclocked when scan enable is held
at its port. `make equiv-final` proves the final netlist equal to the RTL, `make equiv-final-bad`
shows that proof not passing on a swapped XOR gate, and `make equiv-final-bad-gate` shows it refuting
a swapped gate in the tracker with a counterexample. The release runs are `signoff run
signoff/scrb.toml --release` and `signoff run signoff/scrb_8800.toml --release`, on a build that
`make signoff` made. `make design-8800` writes the DDR5-8800 design description from `design.json`.
`make model` runs the Murphi models (not part of CI).

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys,
KLayout with its Python module, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Rumur is needed only for `make model`.
