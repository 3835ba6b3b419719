# Firethorn-SCRB

Firethorn-SCRB is the read, write, patrol-scrub and sparing datapath of one DDR5-8000 channel of a server
memory controller. It takes twenty PHY read lanes on their own strobe-derived clocks through elastic
buffers into the 1.0 GHz core clock, corrects any one failed x4 device with a Reed-Solomon RS(10,8)
chipkill code, returns corrected lines to the channel's front end at 64 GB/s, encodes write data for the
PHY, and runs a patrol scrub and a copy of a failing rank to a spare rank under live traffic. It is one
flat block, `scrb`, on the ASAP7 kit, with ten SRAM macros.

![Placement of scrb by unit, with the SRAM macros named and the pin field on the south edge](doc/placement.png)

The clock trees (core_clk and two lane trees) and the global-route density are in `doc/clocks.png` and
`doc/congestion.png`. `doc/layout.png` shows the routed layout of the lane 9 slice and the tracker beside
it (x 162.1 to 177.5 um, y 0 to 11.5 um), with each routing layer in its own colour. All four come from
run 016's layout, which run 017 rebuilt byte for byte.

## State

**Release 1.1 is commit fcab5db.** It recovers the area and power that hold repair spent on scan-clock
pessimism in release 1.0 (commit b31008e), and makes the hand-off constraints self-contained. The RTL
is still the freeze at commit 91c6df7, and the bench (`tb/`, now locked) is unchanged.

From a clean checkout of the release commit, `make signoff RUN=017 SIGNOFF_FLAGS=--record` rebuilt the
layout to GDS and the hand-off views, read the hand-off constraints alone, and ran the project's own
checks and the final-netlist equivalence proof: every own check passed, and the proof ended
EQUIVALENT. Its sign-off command ran out of memory beside the release run and was run again alone on
the same checkout and build: **SIGNOFF PASS** (30 checks passed; frozen, antenna and levels had
nothing to judge, and `record` wrote its figures, which came out unchanged). On the same build, the release run `signoff run signoff/scrb.toml --release`
(run 018) gave **SIGNOFF PASS** as a release run (31 checks passed; frozen, antenna and levels had nothing to judge; nothing open, nothing left out) in 71 minutes, and `record` found all 21 main figures within 2% of `runs/signoff.csv`. Both are recorded in `runs/017-release.rst`.

Run 017's layout is byte for byte the layout of run 016, the development build whose tables (hold cells
by class and by mode and corner, scan_clk insertion, power by group, before and after) are in
`runs/016-scan-clock.rst`. Nothing stands in `signoff/pending`.

Figures below come from release 1.1: sign-off figures from run 018 (the release run), own-check
figures from run 017 on the sign-off's extracted parasitics, hold cells from `make hold-cell-table` on
run 016's sign-off parasitics (same layout). Release 1.0's figures are those of runs 014 and 015.

## What changed for the integrator

- Pins, supply pins and die: unchanged. In the abstract (`handoff/scrb.lef`) only the obstruction over
  M1 to M7 changes, its north edge at y = 134.123 um instead of 134.243 um, since it follows the
  layout's shapes.
- Clock insertion: the lane trees lost the buffer chains that balanced them with the core in shift
  mode. lane_clk insertion at SS is now 84 to 90 ps mean (254 to 280 ps in 1.0), 51 to 55 ps at FF; core_clk
  and mgmt_clk change little (`handoff/scrb_clock_insertion.tsv`). A top that balanced its lane
  clocks to 1.0's insertion must rebalance.
- Timing models: new `handoff/scrb_SS.lib` and `scrb_FF.lib` from the new layout.
- Constraints: `handoff/scrb_func.sdc` and `scrb_shift.sdc` source nothing. Each port group's delays
  name the register clock pin they count from (`-reference_pin`), with its latency at SS and FF in a
  comment; `make handoff-sdc-check` reads them alone with the netlist, the kit's libraries and the
  parasitics, and finds no unconstrained port (integration notes, Hand-off).
- scan_clk: one tree inside the block from its pin, so the top drives one pin; in shift mode the
  registers are clocked about 300 ps after it at SS (830 ps in 1.0).

## Hand-off

| what | where |
|---|---|
| GDS (merged with the kit's cells), final netlist with and without supply pins, synthesized netlist, parasitics at SS and FF, manifest with sizes and SHA-256 | `build/handoff`, built by `make handoff` (run 017's checksums in `runs/017-release.rst`) |
| LEF abstract, Liberty timing models at SS and FF, `func` and `shift` SDC, port budgets, clock insertion per clock and corner | `handoff/` (committed; equal to run 017's) |
| Gray-bus table, all 40 buses at SS and FF | `doc/gray_buses.rst` (run 017) |
| lane-phase report, eight phases under slow drift | `doc/lane_phase.rst` (run 018) |
| integration notes: pins, clocks, port timing, resets, power and IR drop, scan, front-end obligations, open items | `doc/integration.rst`, section Hand-off |

## Targets and results

| target | limit | release 1.0 | release 1.1 | source (1.1) |
|---|---|---|---|---|
| setup, func, SS / TT / FF | 0 ps or better | +36.7 / +192.7 / +256.1 ps | +50.0 / +212.2 / +273.0 ps | sign-off slack, run 018 |
| hold, func, SS / TT / FF | 0 ps or better | +25.3 / +17.5 / +4.8 ps | +34.2 / +20.6 / +6.5 ps | sign-off slack, run 018 |
| setup / hold, shift, SS / TT / FF | 0 ps or better | +4,576 / +4,669 / +4,721 ps; +25.3 / +11.8 / +1.5 ps | +4,661 / +4,726 / +4,762 ps; +29.3 / +20.6 / +6.5 ps | sign-off slack, run 018 |
| hold cells | at most 5,300 (half of 1.0's) | 10,613 | 3,465 (and 1,010 port input buffers sized to delay cells in place, 390 in 1.0) | `make hold-cell-table`, run 016 |
| utilization, placed / final | 52% (2 points allowed); below 1.0's | 51.6% / 53.8% | 51.6% / 52.8% | scripts/check_floorplan.tcl (run 016), scripts/util_vt.tcl (run 017) |
| power in the workload | below 1.0's (allowance 100 mW logic) | 102.67 mW | 101.45 mW | sign-off power, run 018 |
| core_clk insertion / skew at SS | 350 / 80 ps | 328.6 / 47.4 ps | 327.4 / 47.5 ps (FF: 190.6 / 30.3 ps) | scripts/clock_tree_report.tcl, run 017 |
| lane_clk insertion / skew at SS, each of 20 | 350 / 80 ps | 284.9 to 309.1 / at most 9.2 ps | 100.4 to 111.4 / at most 9.3 ps (FF: at most 64.8 / 6.9 ps) | scripts/clock_tree_report.tcl, run 017 |
| scan_clk at the registers, shift, SS (mean by multiplexer) | balanced | 800.5 to 846.9 ps | 295.0 to 315.9 ps (FF 167.3 to 190.7 ps) | scripts/scan_clock_report.tcl, run 017 (1.0: same script on run 014's parasitics) |
| port-register skew to the clock's mean | 50 ps | within the limit | within the limit at every corner (at most 14.4 ps, core_clk at SS) | sign-off clocks, run 018 |
| Gray buses: delay / spread, SS and FF | 600 / 150 ps | at most 156.0 / 26.0 ps at SS, 71.7 / 11.5 ps at FF | at most 172.2 / 40.7 ps at SS, 78.9 / 18.0 ps at FF (all 40) | scripts/gray_bus_table.tcl, run 017 |
| buffer data to the core read mux, SS | 800 ps (SDC 500 ps) | at most 443.8 ps | at most 384.3 ps | scripts/buffer_read_delay.tcl, run 017 |
| demand read latency, lane pin to fe_rd | 14 core cycles | 9 cycles (8.66 ns) | 9 cycles (8.66 ns) | bench, run 018 |
| throughput, corrected data bits per core cycle | 512 | 512 | 512 | bench `+test=workload`, run 018 |
| lane phases: eight offsets under slow drift | identical data, no overflow | all eight: one signature, no overflow | all eight: one corrected-data signature, no overflow | bench `+test=phase`, run 018 (`doc/lane_phase.rst`) |
| coverage, lines / branches | 90% / 90% | 98.0% / 97.0% | 98.0% / 97.0% | sign-off coverage, run 018 |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20 | 29 of 30 (96.7%) / 19 of 20 (95%); survivors 9 and 94 | sign-off mutants, run 018 |
| equivalence, final netlist to synthesis and to RTL | proved | proved; RTL check with 165 points on random cycles | to synthesis: proved; to RTL: the sign-off's check passes with 166 of 76,808 points on random cycles; the project's proof of the whole final netlist against the RTL is EQUIVALENT | sign-off equiv and rtl, run 018; `make equiv-final`, run 017 |
| gate-level simulation | every bench run | 24 of 24 | 24 of 24, synthesized and final netlists | sign-off gatesim, run 018 |
| scan shift through every chain | all 24 chains | pass | pass (chains stitched again by clock leaf) | scripts/scan_shift_sim.sh, run 017 |
| control outputs known after reset (four-state) | none unknown | pass | pass | scripts/four_state_sim.sh, run 017 |
| static IR drop per rail | 3% | 0.99% VDD, 0.96% VSS | 0.99% VDD, 0.96% VSS (supplies ideal at the M7 pins) | sign-off ir, run 018 |
| DRC, LVS | no class beyond a stock block's | 0 violations; 0 shorts and 0 opens | 0 violations (115 of 574 windows); 0 shorts and 0 opens (metal traced to the cells' pins, no LVS deck for the kit) | sign-off drc and lvs, run 018 |
| crossings, structure | every crossing listed | pass | pass | sign-off crossings and structure, run 018 |
| planted faults | each caught | 4 of 4 | 4 of 4 (tracker compare, lap check, one-stage synchronizer, widened exception) | sign-off faults, run 018 |
| hand-off views equal to the rebuilt ones | equal | 7 of 7 | 7 of 7 | sign-off rebuilt, run 018 |
| hand-off constraints read alone | no error, no unconstrained port | (needed the sign-off's helper) | pass, func and shift at SS and FF | `make handoff-sdc-check`, run 017 |
| die area | at most 54,750 um2 | 54,748 um2 | 54,748 um2 (405.54 x 135.0 um) | sign-off goals, run 018 |
| SLVT share of cells | at most 28% | 3.2% of 105,860 | 2.3% of 98,596 standard cells | scripts/util_vt.tcl, run 017 |
| instances | about 53,000 | 83,392 synthesized; 105,860 standard cells routed | 83,392 synthesized (24,557 registers); 98,596 standard cells routed | synthesis and flow, run 017 |

Hold cells by class (each end timed in both modes at SS and FF with its own mode's case analysis; the
scene with the least slack names the repair that built the chain; `runs/016-scan-clock.rst`):

| end | release 1.0 | release 1.1 |
|---|---|---|
| port registers behind inputs | 2,824 (shift FF 2,742) | 1,804 (shift FF) |
| scan inputs | 3,916 (func FF 2,008, shift FF 1,908) | 126 (func FF 86, shift FF 40) |
| same-domain register pairs | 103 | 49 |
| crossings timed in shift | 2,954 (shift FF) | 821 (shift FF) |
| SRAM input pins | 773 | 665 |
| output ports | 43 | 0 |
| total | 10,613 | 3,465 |

The causes and fixes, each at its cause (implementation plan, Clock trees and Scan; `runs/016-scan-clock.rst`):

- scan_clk reached the 22 clock multiplexers over branches padded to the latest (528 to 554 ps at SS)
  and the lane and management roots carried the shift balance, so registers behind different
  multiplexers shared nothing after the input buffer. scan_clk now has one tree (a BUFx12f trunk along
  the south edge, a padded tap to each multiplexer), and the functional roots are unpadded.
- The chains were stitched by location before the trees existed. Each segment is now stitched again
  after the tree, leaf net by leaf net from the latest mean arrival to the earliest.
- With those two, the largest class was the port registers, whose ends kept a median of 39 ps of hold
  slack with their cells in place: hold had been repaired on the global routes, whose estimates clock
  the latest core register 31 ps late at FF. Hold is now repaired in the clock tree stage and in the
  ECO stage on the extracted routes only.
- The port registers are still the largest class. An input's delay counts from the clock at a
  reference pin, and the timer gives that path no common-path credit, so the derates apply to the
  whole scan_clk insertion on both sides; the tree cut that insertion from about 830 to 300 ps at SS.

The design is larger than the specification's estimate of 53,000 instances at every allowed EB_DEPTH
(77,353 cells at depth 4, 81,782 at 6 and 84,249 at 8, in an earlier synthesis of the same RTL units),
mostly in storage that the specification fixes. Depth 4, the nearest to the estimate, fails one of the
twelve bench runs (the reset run; `runs/eb4-drift.log`), so EB_DEPTH stays at 6, and the design is
neither padded nor cut (implementation plan, Sizing).

Checks that do not apply: flat timing across a hierarchy (the block is one flat level); clock-path slew
at every clock-tree pin from the SDC (the constraints set no clock-path slew limit; the sign-off's clocks
check holds clock pins to 60 ps at the typical corner); antenna rules (the kit has none).

## Open

- The design is about 1.6 times the specification's estimate of 53,000 instances, and depth 4 fails the
  reset run of the bench (see above).
- The port registers behind inputs keep 1,804 hold cells in shift mode at FF, for the reason above.
- The lanes' scan_clk taps are balanced on placement estimates to each lane's read side; on the
  extracted layout the lanes' register means lie up to 17 ps before the core's mean at SS.
- In shift mode the flow's timer passes no edge through a clock gate whose scan enable is held at 1,
  so the flow's hold repair does not see the registers behind the core's clock gates in that mode;
  the sign-off times them, and `make handoff-sdc-check` counts them as unjudged endpoints.
- The core tree is the tree builder's, from the clock multiplexer, not the plan's hand-drawn trunk; it
  meets insertion and skew (implementation plan, Clock trees, As built).
- The open deviations D1 and D4 of the design review (RTL as built). D4 is shown only by a run by hand
  with the front-end rule switched off.
- Two mutants of 30 survive the bench (9 and 94); the reasons are in the verification notes (Surviving
  mutants), with the bench's known misses.
- The sign-off's RTL check notes 166 of 76,808 compare points (syndrome and check-symbol registers, wide XOR trees) as
  resting on random cycles. `make signoff` now also runs the project's proof of the whole final netlist
  against the RTL (`make equiv-final`), which closes them; the landing checks do not run it. Its bad
  case on a parity tree ends as no answer (INCONCLUSIVE) rather than a counterexample, a known weakness;
  a swapped gate outside the parity trees is refuted with a counterexample (`make equiv-final-bad-gate`;
  verification notes, Equivalence).
- The SRAMs have typical timing views only, so paths through them are estimates, derated by 10%; the
  hand-off timing models use one extraction for SS and FF, since the kit has one set of RC rules.
- The hand-off constraints name one reference pin per port group for both corners, where the sign-off
  picks one in each corner's session; on this layout each lies within 0.1 ps of its clock's mean.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the synthesizable RTL, one module per file; `rtl/scrb.sv` is the top |
| `models/` | behavioural models of the three SRAM macros, for simulation only |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the copy protocol and the tracker pipeline (`make model`) |
| `constraints/` | the SDC of each mode: `func.sdc` and `shift.sdc` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and ECO scripts and settings |
| `tools/` | the synthesis script, the make include and the notes on the tools that run each step |
| `signoff/` | the sign-off configuration, the locked limits and, while anything is open, the pending list |
| `scripts/` | the project's own checks, the hand-off and picture scripts, and the landing script |
| `handoff/` | the small hand-off views for the top level (LEF, Liberty at SS and FF, SDC, clock insertion) |
| `tests/cases/` | bad inputs on which the project's own checks must fail |
| `tests/faults/` | the deliberate test bugs that the sign-off plants |
| `doc/` | the plan, the interface specification, integration notes, verification notes, the review table, the Gray-bus and lane-phase reports and the pictures |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off's recorded figures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function sign-off (lock, design.json,
the testbench runs, coverage and mutants), the flow through global placement with its checks, the
equivalence proof of that netlist against the RTL, the early sign-off on the placed DEF and the floorplan
check.

`make signoff RUN=LABEL` rebuilds the layout to GDS from a clean checkout (synthesis, floorplan, scan,
placement, clock trees with the scan_clk tree and the chains stitched again, routing, the ECO stage on
the routed database, fill and the GDS merge), builds the hand-off views and reads their constraints
alone (`make handoff-sdc-check`), runs the whole sign-off command (`SIGNOFF_FLAGS=--record` writes its
figures to `runs/signoff.csv`), then the project's own checks and the final-netlist equivalence proof
whatever the command's verdict, and writes the lane-phase report. `make handoff` builds the views for
the top in `build/handoff` with a manifest, and `make handoff-commit` copies the small ones to
`handoff/`. `make pictures` draws the four pictures. `make hold-cell-table` and `make power-groups` give
the hold cells by class and by mode and corner, and the workload power by group, of a sign-off run.
`make own-checks-bad` shows each own check failing on a bad input, and `make handoff-sdc-check-bad` the
constraint check. `make equiv-final` proves the final netlist equal to the RTL, `make equiv-final-bad`
shows that proof not passing on a swapped XOR gate, and `make equiv-final-bad-gate` shows it refuting
a swapped gate in the tracker with a counterexample. The release run is
`signoff run signoff/scrb.toml --release`, on a build that `make signoff` made. `make model` runs the
Murphi models (not part of CI).

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys,
KLayout with its Python module, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Rumur is needed only for `make model`.
