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
sha1 ddacb0d50ef5); release 2.1 changes the wiring of 13 nets of it and no cell.

## State

**Release 2.1 (metal-only ECO for hazard D6) is not signed off.** It is release 2.0's routed layout
with five spare cells wired up so that a training whose latest arrival is below RL 4 fails, as one
above 11 does (design review, D6; interface specification, Training). No cell is added, removed,
resized or moved. Run 027 signed it off at commit 5d86620: **DDR5-8800 gives SIGNOFF OPEN** (29
passed; open: setup at SS -28.0 ps, and the equivalence check's 18 undecided registers) and
**DDR5-8000 gives SIGNOFF OPEN** (30 passed; open: the equivalence check's 18 undecided registers). Both open items stand in `signoff/pending` with their cause:

- Setup at SS at DDR5-8800 misses by 28.0 ps on 11 endpoints of the training logic. The change taps
  two bits of the latest arrival on full-adder outputs, and the nearest spare clusters lie 12 and 17
  um away; seven wirings were tried, and a metal-only ECO can size nothing (`runs/026-eco.rst`).
  DDR5-8000 meets setup, and hold is met at both grades.
- The sign-off's equivalence check leaves 18 check-symbol registers of the write paths undecided
  between the layout and the patched RTL's own synthesis, whose encoder trees differ although that
  RTL did not change. This is a limit of the check's search (`tool:` row); the sign-off's RTL check of
  the same layout against the patched RTL passes, and `make equiv-final` proves the final netlist
  against the patched RTL (EQUIVALENT in run 027).

**Release 2.0 (commit da46cdd, tag v2.0) stays the signed-off release**: one layout with SIGNOFF PASS
under both grades in every run of its release procedure (runs 024 and 025, `runs/024-release.rst`).
The sources in `rtl/`, `tb/`, `constraints/`, `flow/` and `tools/` are release 2.0's, so `make` rebuilds
its layout, and `make base-check` holds the rebuilt final DEF to release 2.0's (sha1 ddacb0d50ef5).

Done for 2.1:

- The RTL change and the test changes as patches, `eco/rtl.patch` and `eco/tb.patch`, applied to a copy
  of the sources by `make eco-sources`. The test patch trains at RL 2 and 3 (both fail) and RL 4
  (passes, with reads, writes and a copy at RL 4) in every phase run, which fail on release 2.0's RTL;
  it catches mutant 104 at both grades, and checks `STRAY_COUNT` saturation, `PATROL_START` at the next
  enable and `LANE_OFFSET` writes (verification notes, Release 2.1 test patch).
- The change found in release 2.0's final netlist from the patched RTL's synthesis and checked against
  it before wiring, the pass cone's slack read on the 2.0 layout, and the ECO stage on the routed base
  (`make eco`; `runs/026-eco.rst`): five spares of clusters spare_2 and spare_5, 13 nets routed again,
  no router violation, final DEF sha1 06395df7b14c.
- Sign-off configurations `signoff/scrb_eco.toml` (DDR5-8000) and `signoff/scrb_8800_eco.toml`
  (DDR5-8800) with the locked limits, the patched sources' design description, a `[frozen]` table on
  release 2.0's routed base and goals of no cell added, removed, resized or moved, and faults of their
  own. The landing check runs design and bench of the patched sources under both grades.
- Hand-off views of the ECO's layout per grade in `handoff/eco/`; the abstract and the shift constraints
  are release 2.0's. The spares used and those left per cluster are in the integration notes (ECOs
  and spare cells); the design review's rows D6 and E1 to E5 (`doc/design_review.rst`).

## Targets and results

Release 2.1's figures are the sign-off command's in run 027 (`build/signoff/scrb_8800_eco` and
`build/signoff/scrb_eco`) on the ECO's layout; release 2.0's are run 024's (`runs/024-release.rst`).
Own checks read the DDR5-8800 run's extracted parasitics. Figures of the layout alone (clock trees,
utilization, DRC) are the same at both grades.

| target | limit | 2.0, DDR5-8800 (909 ps) | 2.1, DDR5-8800 | 2.0, DDR5-8000 (1000 ps) | 2.1, DDR5-8000 | source |
|---|---|---|---|---|---|---|
| setup, func, SS / TT / FF | 0 ps or better | +30.4 / +162.0 / +206.8 ps | **-28.0** / +156.8 / +199.2 ps (11 endpoints in the training logic, open) | +96.0 / +235.3 / +297.8 ps | +63.0 / +235.3 / +297.8 ps | sign-off slack |
| hold, func, SS / TT / FF | 0 ps or better | +22.1 / +13.3 / +6.6 ps | +22.1 / +13.3 / +6.6 ps | +22.1 / +13.3 / +6.6 ps | +22.1 / +13.3 / +6.6 ps | sign-off slack |
| setup / hold, shift, SS / TT / FF | 0 ps or better | +4,668 / +4,745 / +4,775; +22.1 / +13.3 / +6.6 ps | +4,668 / +4,745 / +4,775; +22.1 / +13.3 / +6.6 ps | the same | +4,668 / +4,745 / +4,775; +22.1 / +13.3 / +6.6 ps | sign-off slack |
| output setup / hold, func, SS (worst port) | 0 ps or better | +81.6 / +95.5 ps | +82.1 / +96.0 ps | +172.6 / +95.5 ps | +173.1 / +96.0 ps | sign-off slack |
| port registers to their clock's mean | 45 ps at 909 ps, 50 ps at 1000 ps | at most 42.2 ps (core_clk at SS) | at most 42.2 ps (core_clk at SS; 28.7 TT, 21.4 FF) | at most 42.2 ps | at most 42.2 ps | sign-off clocks |
| power in the workload (SRAMs at 3.3 mW each at 1.1 GHz, 3.0 mW at 1.0 GHz) | logic allowance 100 mW at 1.0 GHz | 111.8 mW (bench clock 0.908 ns) | 111.8 mW | 101.7 mW | 101.7 mW | sign-off power |
| static IR drop per rail | 3% | 1.09% VDD, 1.06% VSS | 1.09% VDD, 1.06% VSS | 0.99% VDD, 0.96% VSS | 0.99% VDD, 0.96% VSS | sign-off ir |
| core_clk insertion / skew at SS | 350 / 80 ps | 301.2 / 63.3 ps | 301.2 / 63.3 ps (FF: 181.2 / 35.5 ps) | same layout | same layout | scripts/clock_tree_report.tcl |
| lane_clk insertion / skew at SS, each of 20 | 350 / 80 ps | 89.1 to 105.1 / at most 8.5 ps | 89.1 to 105.1 / at most 8.5 ps | same layout | same layout | scripts/clock_tree_report.tcl |
| Gray buses: delay / spread, SS | 600 / 150 ps | at most 165.8 / 44.4 ps | at most 165.8 / 44.4 ps (all 40) | same layout | same layout | scripts/gray_bus_table.tcl |
| buffer data to the core read mux, SS | 800 ps (SDC 500 ps) | at most 374.8 ps | at most 374.8 ps | same layout | same layout | scripts/buffer_read_delay.tcl |
| utilization, final; SLVT share | at most 54%; at most 28% | 52.7%; 4.5% of 98,000 | 52.7%; 4.5% of 98,000 | same layout | same layout | scripts/util_vt.tcl |
| metal-only: cells added / removed / resized / moved; base layers, clock tree, pins, pin order, outline | 0; unchanged | -- | 0 / 0 / 0 / 0; unchanged, 13 nets routed again | -- | the same layout; frozen and goals pass | sign-off frozen, goals |
| spare cells | integration notes' plan | 540 in 27 clusters | 5 used (spare_2: 3, spare_5: 2), 535 left | -- | same layout | `eco/eco.tcl`, integration notes |
| demand read latency, lane pin to fe_rd | 14 core cycles | 9 cycles (7.74 ns) | 9 cycles (7.74 ns) | 9 cycles (8.66 ns) | 9 cycles (8.66 ns) | bench |
| throughput, corrected data bits per core cycle | 512 | 512 (70.4 GB/s) | 512 | 512 (64 GB/s) | 512 | bench `+test=workload` |
| training at RL 2, 3 and 4, at every lane phase | RL 2 and 3 fail, RL 4 passes | not reached | RL 2 and 3 fail, RL 4 passes, 8 phases | not reached | RL 2 and 3 fail, RL 4 passes, 8 phases | bench `+test=phase` (patched) |
| coverage, lines / branches; mutants all / control | 90% / 90%; 85% / 70% | 98.1 / 97.3%; 29 of 30 / 18 of 20 (survivors 9, 94, 104) | 98.4 / 98.0%; 30 of 30 / 19 of 20 (survivor 93, the old 94) | 98.0 / 97.2%; 29 of 30 / 19 of 20 | 98.3 / 97.8%; 30 of 30 / 19 of 20 (survivor 93) | sign-off coverage, mutants |
| equivalence: final to synthesis; final to RTL | proved | proved; 165 points on random cycles | 18 registers undecided (open, `tool:`); proved, 167 points on random cycles | proved; proved | 18 registers undecided (open, `tool:`); proved | sign-off equiv and rtl |
| final netlist proved equal to the RTL (`make equiv-final`) | EQUIVALENT | EQUIVALENT | EQUIVALENT (against the patched RTL) | same layout | same layout | `make equiv-final` |
| gate-level simulation; planted faults | every run; each caught | 24 of 24; 4 of 4 | 24 of 24; 5 of 5 | 24 of 24; 4 of 4 | 24 of 24; 5 of 5 | sign-off gatesim, faults |
| DRC, LVS | no violation; no short or open | 0; 0 and 0 | 0; 0 and 0 | same layout | same layout, 0; 0 and 0 | sign-off drc, lvs |
| hand-off views | equal to the committed ones | 7 of 7 | 7 of 7 (LEF and shift SDC equal to 2.0's) | 7 of 7 | 7 of 7 | sign-off rebuilt |
| die area | at most 54,750 um2 | 54,748 um2 | 54,748 um2, pins and abstract unchanged | same layout | same layout | sign-off goals |
| instances | about 53,000 | 82,751 synthesized; 98,000 standard cells | 82,738 synthesized (patched RTL); 98,000 standard cells in the layout | same layout | same layout | synthesis and flow |

## What changes for the integrator

- Release 2.1 against 2.0: a training that measures RL below 4 now fails (failure bit and interrupt
  set, `READ_LATENCY` 0, offsets 0, `LANE_MISSING` as measured), so the front end's lead must give RL 4
  or more, as before (interface specification, Training and Front-end and software obligations).
- Pins, supply pins, die, the abstract (`handoff/scrb.lef`) and the shift constraints are unchanged from
  release 2.0 and 1.2, so a top can take either release and grade.
- Each grade of release 2.1 has its own timing models, functional constraints, budgets and clock
  insertion in `handoff/eco/grade_8000` and `handoff/eco/grade_8800` (release 2.0's stay in
  `handoff/grade_8000` and `handoff/grade_8800`). Release 2.1 at DDR5-8800 misses setup inside the block
  by 28.0 ps at SS, so it is not for DDR5-8800 parts until that is closed.
- The netlist carries 540 spare cells (`spare_*`); release 2.1 uses five of them (integration notes,
  ECOs and spare cells).

## Hand-off

| what | where |
|---|---|
| release 2.1: GDS, final netlist with and without supply pins, synthesized netlist, parasitics, manifest | `build/handoff-eco`, built by `make signoff` (or `make handoff` with the ECO's results) |
| release 2.1: functional SDC, Liberty at SS and FF, port budgets, clock insertion, per grade | `handoff/eco/grade_8000`, `handoff/eco/grade_8800` |
| LEF abstract and shift SDC (both releases and grades) | `handoff/` |
| release 2.0: the same views of the base layout | `build/handoff`, `handoff/grade_8000`, `handoff/grade_8800` |
| Gray-bus table, all 40 buses at SS and FF | `doc/gray_buses.rst` |
| lane-phase report at the DDR5-8800 period | `doc/lane_phase.rst` |
| integration notes: pins, clocks, port timing, resets, power, scan, speed grades, front-end obligations, spare cells | `doc/integration.rst` |

## Open

- Release 2.1 at DDR5-8800: setup at SS -28.0 ps on 11 endpoints of the training logic (run 027;
  `signoff/pending`). Seven wirings were tried (run 026); closing it needs a layout change or a
  nearer cluster, which a metal-only ECO cannot give.
- Release 2.1, both grades: the sign-off's equivalence check leaves 18 write-path check-symbol registers
  undecided between the layout and the patched RTL's own synthesis (`tool:` row in `signoff/pending`);
  the sign-off's RTL check and `make equiv-final` stand in. Taking release 2.0's synthesis with the
  change mapped onto it as the compared netlist, as release 1.2's ECO did, would compare like
  structures, but the plan names the patched RTL's own synthesis.
- Counter (`ERR_COUNT`) saturation is not checked: it needs at least 131,070 edges, about 36 s of bench
  time against the 40 s budget (verification notes, Known misses). The patched bench already takes
  36.0 s of the 40.
- `make signoff` of run 027 ran in this session's build folder, whose base had been rebuilt from the
  committed sources and checked against release 2.0's checksum; it was stopped after its DDR5-8800 run
  and the remaining steps were run by hand with the same commands (`runs/027-eco-signoff.rst`). A
  `make signoff` from a clean checkout of release 2.1 and its release runs have not been run.
- The port registers of core_clk lie up to 42.2 ps from the clock's mean at SS (bar 45.5 ps at 909 ps,
  aim 15 ps; release 1.2: 14.5 ps), latest at the read path's `rd_data` registers. Output hold at SS is
  +95.5 ps (release 1.2: +123.5 ps), and hold in functional mode at SS and TT is thinner than release
  1.2's (+22.1 against +34.2 ps, +13.3 against +20.6 ps).
- Mutant 93 of release 2.1's draw (the `scan_mode` term of lane 14's reset synchronizer, release 2.0's
  94) survives; release 2.0's bench keeps 9, 94 and, at DDR5-8800, 104 (verification notes, Surviving
  mutants).
- The DDR5-8800 bench runs at 0.908 ns, since 0.909 ns gives a 910 ps clock; its target stays 0.909 ns.
- The bench prints no trained offset per lane, so the lane-phase table gives read latency and overflow
  at each phase and the plan gives the margins by offset (design review, G4).
- The design is about 1.6 times the specification's estimate of 53,000 instances, and depth 4 fails the
  reset run of the bench.
- D1 of the design review stays open: a hit holds its write-data slot to n+RL+5 (design review, RTL as
  built).
- The sign-off's RTL check rests some compare points (syndrome and check-symbol registers) on random
  cycles; `make equiv-final` proves the whole final netlist against the RTL. Its bad case on a parity
  tree ends as no answer (INCONCLUSIVE); a swapped gate elsewhere is refuted (`make equiv-final-bad-gate`).
- The SRAMs have typical timing views only, so paths through them are estimates, derated by 10%; the
  hand-off timing models use one extraction for SS and FF, since the kit has one set of RC rules.
- The lanes' scan_clk taps are balanced on placement estimates; the core tree is the tree builder's,
  from the clock multiplexer, not the plan's hand-drawn trunk.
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
| `signoff/` | the sign-off configurations: release 2.0's base under each grade (`scrb.toml`, `scrb_8800.toml`, with `scrb_base.toml`), release 2.1's ECO under each grade (`scrb_eco.toml`, `scrb_8800_eco.toml`, with `scrb_eco_faults.toml`), the shared `scrb_common.toml`, the locked limits and the pending list |
| `scripts/` | the project's own checks, the hand-off and picture scripts, and the landing script |
| `eco/` | release 2.1's metal-only ECO: the RTL and test patches, the change search, the ECO stage, the pass-cone timing script and the base's checksum |
| `handoff/` | the small hand-off views for the top level: LEF and shift SDC shared, and per grade (`grade_8000/`, `grade_8800/`) the functional SDC, Liberty at SS and FF, budgets and clock insertion of release 2.0, and of release 2.1 in `eco/` |
| `tests/cases/` | bad inputs on which the project's own checks must fail |
| `tests/faults/` | the deliberate test bugs that the sign-off plants |
| `doc/` | the plan, the interface specification, integration notes, verification notes, the review table, the Gray-bus and lane-phase reports and the pictures |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off's recorded figures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function sign-off of release 2.0's
DDR5-8000 configuration (lock, design.json, the testbench runs, coverage and mutants), design and bench
of release 2.1's patched sources under both grades (`make eco-sources`, then `scrb_eco` and
`scrb_8800_eco`), the flow through global placement with its checks, the equivalence proof of that
netlist against the RTL, the early sign-off of the DDR5-8800 configuration on the placed DEF, the bench
again at the DDR5-8800 period, and the floorplan check.

`make signoff RUN=LABEL` builds release 2.1 from a clean checkout: release 2.0's layout to GDS at the
DDR5-8800 grade (synthesis, floorplan, scan, placement with the spare cells, clock trees with the
scan_clk tree and the chains stitched again, routing, the routed ECO stage of the timing closure, fill
and the GDS merge), `make base-check` against release 2.0's checksum (`make base-check-bad` fails on a
copy with one cell moved), the patched RTL's synthesis, the change search and the metal-only ECO stage
(`make eco`), both grades' hand-off views of the ECO's layout and their constraints read alone, the
whole sign-off command for `signoff/scrb_8800_eco.toml` and then for `signoff/scrb_eco.toml`
(`SIGNOFF_FLAGS=--record` writes their figures to `runs/signoff.csv`), then the project's own checks
and the final-netlist equivalence proof against the patched RTL whatever the verdicts, and writes the
lane-phase report from the DDR5-8800 bench. `make signoff-base` does the same for release 2.0's layout
and configurations. `SCRB_GRADE=8000` builds a layout at the 1000 ps constraints instead (variant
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
signoff/scrb_eco.toml --release` and `signoff run signoff/scrb_8800_eco.toml --release` (release 2.0:
`scrb.toml` and `scrb_8800.toml`), on a build that `make signoff` made. `make design-8800` writes the
DDR5-8800 design description from `design.json`, and `make design-eco` the ECO's two from those.
`make model` runs the Murphi models (not part of CI).

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys,
KLayout with its Python module, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Rumur is needed only for `make model`.
