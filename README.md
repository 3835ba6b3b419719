# Firethorn-SCRB

Firethorn-SCRB is the read, write, patrol-scrub and sparing datapath of one DDR5-8000 channel of a server
memory controller. It takes twenty PHY read lanes on their own strobe-derived clocks through elastic
buffers into the 1.0 GHz core clock, corrects any one failed x4 device with a Reed-Solomon RS(10,8)
chipkill code, returns corrected lines to the channel's front end at 64 GB/s, encodes write data for the
PHY, and runs a patrol scrub and a copy of a failing rank to a spare rank under live traffic. It is one
flat block, `scrb`, on the ASAP7 kit, with ten SRAM macros.

![Placement of scrb by unit, with the SRAM macros named and the pin field on the south edge](doc/placement.png)

The clock trees (core_clk and two lane trees) and the global-route density are in `doc/clocks.png` and
`doc/congestion.png`, from run 013, whose layout the release build (run 014) rebuilt byte for byte.
`doc/layout.png` shows the routed layout of the lane 9 slice and the tracker beside it (x 162.1 to 177.5 um,
y 0 to 11.5 um), with each routing layer in its own colour, from run 014.

## State

**Release 1.0 is commit b31008e.** From a clean checkout of it, `make signoff` (run 014) rebuilt the
layout to GDS and the hand-off views, ran the whole sign-off and the project's own checks: the verdict is
**SIGNOFF PASS** (31 checks passed; frozen, antenna and levels had nothing to judge), and every own check
passed. On the same checkout and build, the release run `signoff run signoff/scrb.toml --release`
(run 015) then gave **SIGNOFF PASS** as a release run (31 checks passed, the same three with nothing to
judge, nothing open), in 108 minutes. Both are recorded in `runs/014-release.rst`, with the printouts
beside it.

The RTL is frozen at commit 91c6df7 (`rtl/` has not changed since); the bench is that of commit 38baa17,
so its later sections are now inside a whole sign-off. Run 014's layout equals run 013's byte for byte
(final DEF sha1 4ee36322e99e), and the committed hand-off views equal the views it built. Nothing stands
in `signoff/pending`.

After the release commit, the project's equivalence proof was run on the release build's final netlist
(`make equiv-final`): it proves the whole routed netlist equal to the RTL in functional mode, including
the 165 points that the sign-off's RTL check leaves to random cycles.

Figures below come from the release, commit b31008e: sign-off figures from the sign-off command in runs 014 and 015,
which agree; layout figures from the project's scripts in `scripts/`, run by `make signoff` in run 014 on
its final DEF and the sign-off's extracted parasitics; cell counts from the flow's reports of the same
layout.

## Hand-off

| what | where |
|---|---|
| GDS (merged with the kit's cells), final netlist with and without supply pins, synthesized netlist, parasitics at SS and FF, manifest with sizes and SHA-256 | `build/handoff`, built by `make handoff` (run 014's checksums in `runs/014-release.rst`) |
| LEF abstract, Liberty timing models at SS and FF, `func` and `shift` SDC, port budgets, clock insertion per clock and corner | `handoff/` (committed; equal to run 014's) |
| Gray-bus table, all 40 buses at SS and FF | `doc/gray_buses.rst` |
| lane-phase report, eight phases under slow drift | `doc/lane_phase.rst` (run 014) |
| integration notes: pins, clocks, port timing, resets, power and IR drop, scan, front-end obligations, open items | `doc/integration.rst`, section Hand-off |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| setup, func, SS / TT / FF | 0 ps or better | +36.7 / +192.7 / +256.1 ps | sign-off slack, runs 014 and 015 |
| hold, func, SS / TT / FF | 0 ps or better | +25.3 / +17.5 / +4.8 ps | sign-off slack, runs 014 and 015 |
| setup / hold, shift, SS / TT / FF | 0 ps or better | +4,576 / +4,669 / +4,721 ps; +25.3 / +11.8 / +1.5 ps | sign-off slack, runs 014 and 015 |
| core_clk insertion / skew at SS | 350 / 80 ps | 328.6 / 47.4 ps, at most 57.3 ps over every sink with the SRAMs (FF: 190.2 / 28.2 ps) | scripts/clock_tree_report.tcl, run 014 (SRAM arrivals: run 013, same layout) |
| lane_clk insertion / skew at SS, each of 20 | 350 / 80 ps | 284.9 to 309.1 / at most 9.2 ps (FF: at most 162.5 / 6.8 ps) | scripts/clock_tree_report.tcl, run 014 |
| port-register skew to the clock's mean | 50 ps | within the limit at every corner | sign-off clocks, runs 014 and 015 |
| Gray buses: delay / spread, SS and FF | 600 / 150 ps | at most 156.0 / 26.0 ps at SS, 71.7 / 11.5 ps at FF (all 40 buses) | scripts/gray_bus_table.tcl, run 014 (`doc/gray_buses.rst`) |
| buffer data to the core read mux, SS | 800 ps (SDC 500 ps) | at most 443.8 ps | scripts/buffer_read_delay.tcl, run 014 |
| demand read latency, lane pin to fe_rd | 14 core cycles | 9 cycles (8.66 ns) | bench, runs 014 and 015 |
| throughput, corrected data bits per core cycle | 512 | 512 | bench `+test=workload`, runs 014 and 015 |
| lane phases: eight offsets under slow drift | identical data, no overflow | all eight: one corrected-data signature, no overflow | bench `+test=phase`, run 014 (`doc/lane_phase.rst`) |
| coverage, lines / branches | 90% / 90% | 98.0% / 97.0% | sign-off coverage, runs 014 and 015 |
| mutants caught, all / control | 85% / 70% | 29 of 30 (96.7%) / 19 of 20 (95%) | sign-off mutants, runs 014 and 015 |
| equivalence, final netlist to synthesis and to RTL | proved | to synthesis: proved (sign-off equiv); to RTL: the sign-off's check passes with 165 of 76,808 points on random cycles; the project's proof of the whole final netlist against the RTL (functional mode) is EQUIVALENT | sign-off equiv and rtl, runs 014 and 015; `make equiv-final` on run 014's layout |
| gate-level simulation | every bench run | 24 of 24, synthesized and final netlists | sign-off gatesim, runs 014 and 015 |
| scan shift through every chain | all 24 chains | pass | scripts/scan_shift_sim.sh, run 014 |
| control outputs known after reset (four-state) | none unknown | pass | scripts/four_state_sim.sh, run 014 |
| static IR drop per rail | 3% | 0.99% VDD, 0.96% VSS (supplies ideal at the M7 pins) | sign-off ir, runs 014 and 015 |
| DRC, LVS | no class beyond a stock block's | 0 violations (115 of 574 windows); 0 shorts and 0 opens (metal traced to the cells' pins, no LVS deck for the kit) | sign-off drc and lvs, runs 014 and 015 |
| crossings, structure | every crossing listed | pass | sign-off crossings and structure, runs 014 and 015 |
| planted faults | each caught | 4 of 4 (tracker compare, lap check, one-stage synchronizer, widened exception) | sign-off faults, runs 014 and 015 |
| hand-off views equal to the rebuilt ones | equal | 7 of 7 | sign-off rebuilt, runs 014 and 015 |
| utilization | 52% (2 points allowed) | 51.6% placed; 53.8% final | scripts/check_floorplan.tcl (run 013) and scripts/util_vt.tcl (run 014), same layout |
| die area | at most 54,750 um2 | 54,748 um2 (405.54 x 135.0 um) | sign-off goals, runs 014 and 015 |
| SLVT share of cells | at most 28% | 3.2% of 105,860 standard cells | scripts/util_vt.tcl, run 014 |
| power in the workload | (allowance 100 mW logic) | 102.7 mW with the SRAMs | sign-off power, runs 014 and 015 |
| instances | about 53,000 | 83,392 synthesized (24,557 registers); 105,860 standard cells routed, 10,613 of them hold cells | synthesis and flow, run 013's layout (rebuilt equal in run 014) |

The design is larger than the specification's estimate of 53,000 instances at every allowed EB_DEPTH
(77,353 cells at depth 4, 81,782 at 6 and 84,249 at 8, in an earlier synthesis of the same RTL units),
mostly in storage that the specification fixes (elastic buffers, the write-data queues, the decode
pipeline and the error counters). Depth 4, the nearest to the estimate, fails one of the twelve bench
runs (the reset run: a subchannel does not train again after a lane reset in each cycle of a read; the
excerpt is `runs/eb4-drift.log`), so EB_DEPTH stays at 6, and the design is neither padded nor cut. The
measured size is the planned size (implementation plan, Sizing).

Hold cells fell from 18,809 (run 011) to 10,613 (run 013): hold repair may now use the kit's hold delay
cells, the SRAM clocks are taken up their tree within the skew limit, and the hold margin follows the
measured gap to the sign-off (runs 012 and 013).

Checks that do not apply: flat timing across a hierarchy (the block is one flat level); clock-path slew
at every clock-tree pin from the SDC (the constraints set no clock-path slew limit; the sign-off's clocks
check holds clock pins to 60 ps at the typical corner); antenna rules (the kit has none).

## Open

- The design is about 1.6 times the specification's estimate of 53,000 instances, and depth 4 fails the
  reset run of the bench (see above).
- The scan_clk distribution is not yet one balanced tree: its branches to the clock multiplexers are
  padded to the latest, and shift-mode paths still take most of the 10,613 hold cells (run 012).
  Utilization passes at 53.8%, 0.2 points inside the check's tolerance.
- Shift-mode hold at FF has 1.5 ps of slack, the thinnest margin of the release. A top that times the
  block flat may read hold a few ps worse than the block alone, so this margin is thin for flat timing.
- The core tree is the tree builder's, from the clock multiplexer, not the plan's hand-drawn trunk; it
  meets insertion and skew (implementation plan, Clock trees, As built).
- The open deviations D1 and D4 of the design review (RTL as built). D4 is shown only by a run by hand
  with the front-end rule switched off.
- Two mutants of 30 survive the bench (9 and 94); the reasons are in the verification notes (Surviving
  mutants), with the bench's known misses. No bench port was found at which either shows.
- The sign-off's RTL check notes 165 of 76,808 compare points (syndrome and check-symbol registers, wide
  XOR trees) as resting on 20,000 random cycles. The project's own proof of the whole final netlist
  (`make equiv-final`) closes them, but it came after the release commit, so the release's `make signoff`
  did not run it (it does now), and the landing checks do not. Its bad case on a parity tree ends as no
  answer (INCONCLUSIVE) rather than a counterexample; a swapped gate outside the parity trees is refuted
  with one (verification notes, Equivalence).
- The SRAMs have typical timing views only, so paths through them are estimates, derated by 10%; the
  hand-off timing models use one extraction for SS and FF, since the kit has one set of RC rules.
- The hand-off SDC takes each port's clock reference from the sign-off's SDC helper; the top needs that
  helper, or the budgets file with the insertion table (integration notes, Open items).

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
placement, clock trees, routing, the ECO stage on the routed database, fill and the GDS merge), builds
the hand-off views, runs the whole sign-off command (`SIGNOFF_FLAGS=--record` writes its figures to
`runs/signoff.csv`), then the project's own checks and the final-netlist equivalence proof whatever the
command's verdict, and writes the lane-phase report. `make handoff` builds the views for the top in
`build/handoff` with a manifest, and `make handoff-commit` copies the small ones to `handoff/`. `make pictures` draws the four pictures.
`make own-checks-bad` shows each own check failing on a bad input. `make equiv-final` proves the final netlist equal to
the RTL, `make equiv-final-bad` shows that proof not passing on a swapped XOR gate, and `make equiv-final-bad-gate`
shows it refuting a swapped gate in the tracker with a counterexample. The release run is
`signoff run signoff/scrb.toml --release`, on a build that `make signoff` made. `make model` runs the Murphi models
(not part of CI).

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys,
KLayout with its Python module, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Rumur is needed only for `make model`.
