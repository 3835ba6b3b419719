# Firethorn-SCRB

Firethorn-SCRB is the read, write, patrol-scrub and sparing datapath of one DDR5-8000 channel of a server
memory controller. It takes twenty PHY read lanes on their own strobe-derived clocks through elastic
buffers into the 1.0 GHz core clock, corrects any one failed x4 device with a Reed-Solomon RS(10,8)
chipkill code, returns corrected lines to the channel's front end at 64 GB/s, encodes write data for the
PHY, and runs a patrol scrub and a copy of a failing rank to a spare rank under live traffic. It is one
flat block, `scrb`, on the ASAP7 kit, with ten SRAM macros.

![Placement of scrb by unit, with the SRAM macros named and the pin field on the south edge](doc/placement.png)

The clock trees (core_clk and two lane trees), the scan_clk tree (trunk, taps and the 22 clock
multiplexers) and the global-route density are in `doc/clocks.png`, `doc/scan_clock.png` and
`doc/congestion.png`. `doc/layout.png` shows the routed layout of the lane 9 slice and the tracker beside
it (x 162.1 to 177.5 um, y 0 to 11.5 um), with each routing layer in its own colour. All five come from
run 016's layout, which is this release's base; the ECO changed 268 cells in the two write paths and at
the scan_en pin, outside the window of `doc/layout.png` (`runs/019-eco.rst`).

## State

**Release 1.2 is commit d5bc4e2 (tag v1.2).** Its layout and checks were built at 4417a5c and 9f7cd25; the commits after those change only documents, run records, the record file as the sign-off wrote it, and the hold-cell table script. It closes the design review's deviation D4: a demand write sampled
at READ_LATENCY 0 with no TRAIN pending is now held in the write path's redirect queue until every
earlier read has filled, so no write is lost or reordered against a copy (commit e1d7069, the only RTL
change since the freeze at 91c6df7). The change went into release 1.1's routed database as a
functional ECO, not a new layout: the base layout is rebuilt from release 1.1's sources (its final DEF
is release 1.1's, sha1 ed15af2ba25f), the changed registers' fan-in cones of the new synthesis replace
the old ones, and only the touched nets are routed again. The sign-off holds the result to the base
with its `frozen` check. The shift constraints now hold scan enable at the scan flip-flops rather
than at the `scan_en` port, which gives every register behind the core's clock gates its clock in
the open timers too. Release 1.1 (commit fcab5db, tag v1.1) stays buildable from its commit.

From a clean checkout of 4417a5c, `make signoff RUN=020 SIGNOFF_FLAGS=--record` rebuilt the base
layout, ran the ECO stage to GDS, built the hand-off views and read their constraints alone, ran the
sign-off command, the project's own checks and the final-netlist equivalence proof. The hand-off
constraints, every own check and the proof (EQUIVALENT) passed; the sign-off command passed 30 checks and
failed the planted-fault check, because the synchronizer fault's build still wrote the base's DEF, which
the sign-off no longer reads. With that fixed (9f7cd25), the sign-off command run again on the same
build gave **SIGNOFF PASS** (31 checks passed; antenna, levels and record had nothing to judge, and
`record` wrote its 19 figures to `runs/signoff.csv`). On the
same build, the release run `signoff run signoff/scrb.toml --release` (run 021) gave **SIGNOFF PASS** as a release run (32 checks passed; antenna and levels had nothing to
judge; nothing open, nothing left out) in 71 minutes, and `record` found all 21 main figures within 2%. Both are
recorded in `runs/020-release.rst`; the ECO's development build is run 019 (`runs/019-eco.rst`).
Nothing stands in `signoff/pending`.

Figures below come from release 1.2: sign-off figures from run 021 (the release run), own-check
figures from run 020 on the sign-off's extracted parasitics. Release 1.1's figures are those of
runs 016 to 018.

## The ECO

| figure | value | source |
|---|---|---|
| registers added / changed | 0 / 4 (`redirect_second` and `redirect_valid` of each write path) | `make eco-patch`, run 019 |
| cells in their fan-in cones, by unit | 126 (write path 0), 144 (write path 1), 267 in all, 0.32% of 82,694 | `make eco-patch`, run 019 |
| cells_added / cells_removed / cells_resized / cells_moved | 268 / 185 / 0 / 0 (268: the 267 cone cells and the scan_en port buffer) | sign-off frozen, run 021 |
| nets_rerouted | 844 with changed wires (517 routed again by the ECO stage; detailed routing moved wires of neighbouring nets as well) | sign-off frozen, run 021 |
| new cells placed | write path 0: 126 cells in x 122.7 to 199.0 um, y 32.4 to 65.9 um; write path 1: 141 cells in x 230.6 to 275.9 um, y 43.5 to 57.2 um; one BUFx2 at the scan_en pin | run 019 |
| setup at the patched registers, SS (flow's timer) | +62.9 ps before, -95.2 ps as copied, +49.0 ps after sizing 34 new cells | ECO stage, run 019 |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged; 185 cells removed, each listed | sign-off frozen, run 021 |

The copied cones came from synthesis without placement, so their ripple sum missed setup at SS until the
new cells were sized; no buffer and no hold cell was needed. The ECO also buffers the `scan_en` port,
which reached a scan flip-flop's SE pin directly: the flow's port buffering passes over inputs under
case analysis, which the old shift constraints put on that port.

## What changed for the integrator

- Interface: sending an untrained subchannel TRAIN first is now a traffic rule. A read sent before the
  training completes with status 3, and a write is completed in order with any copy of its line; a
  write to a line under copy sampled at READ_LATENCY 0 holds its write-data slot until the reads sent
  before it have filled (interface specification, Redirects; integration notes, Front-end checklist).
- Pins, supply pins, die and the abstract (`handoff/scrb.lef`): unchanged.
- Clock insertion (`handoff/scrb_clock_insertion.tsv`): unchanged but for core_clk's mean at SS
  (241.7 to 241.8 ps); the ECO touched no clock net.
- Timing models: new `handoff/scrb_SS.lib` and `scrb_FF.lib` from the ECO's layout.
- Constraints: `handoff/scrb_shift.sdc` holds scan enable at 1 on the scan flip-flops' SE pins, not on
  the `scan_en` port, and its scan_clk reference pin moved (now 286.5/173.7 ps at SS/FF). A top must
  not set case analysis on `scan_en` itself, or OpenSTA leaves the 8,693 registers behind the clock
  gates without a clock in shift mode (integration notes, Scan; hand-off notes).
- Netlist: 268 cells named `eco_*`, 185 cells of release 1.1 gone; a spare-cell plan for metal-only
  ECOs on a derivative is in the integration notes (ECOs and spare cells).

## Hand-off

| what | where |
|---|---|
| GDS (merged with the kit's cells), final netlist with and without supply pins, the patched synthesized netlist, parasitics at SS and FF, manifest with sizes and SHA-256 | `build/handoff`, built by `make handoff` (run 020's checksums in `runs/020-release.rst`) |
| LEF abstract, Liberty timing models at SS and FF, `func` and `shift` SDC, port budgets, clock insertion per clock and corner | `handoff/` (committed; equal to run 020's) |
| Gray-bus table, all 40 buses at SS and FF | `doc/gray_buses.rst` (run 020) |
| lane-phase report, eight phases under slow drift | `doc/lane_phase.rst` (run 020) |
| integration notes: pins, clocks, port timing, resets, power and IR drop, scan, front-end obligations, ECOs and spare cells, open items | `doc/integration.rst`, section Hand-off |

## Targets and results

| target | limit | release 1.1 | release 1.2 | source (1.2) |
|---|---|---|---|---|
| setup, func, SS / TT / FF | 0 ps or better | +50.0 / +212.2 / +273.0 ps | +50.4 / +212.5 / +272.4 ps | sign-off slack, run 021 |
| hold, func, SS / TT / FF | 0 ps or better | +34.2 / +20.6 / +6.5 ps | +34.2 / +20.6 / +6.5 ps | sign-off slack, run 021 |
| setup / hold, shift, SS / TT / FF | 0 ps or better | +4,661 / +4,726 / +4,762 ps; +29.3 / +20.6 / +6.5 ps | +4,661 / +4,726 / +4,762 ps; +29.5 / +20.6 / +6.5 ps | sign-off slack, run 021 |
| hold cells | at most 5,300 (half of 1.0's) | 3,465 | 3,465 (the ECO added none; 1,010 port input buffers sized to delay cells, as in 1.1) | `make hold-cell-table`, run 020 |
| utilization, placed / final | 52% (2 points allowed) | 51.6% / 52.8% | 51.6% / 52.8% | scripts/check_floorplan.tcl (base), scripts/util_vt.tcl (run 020) |
| power in the workload | allowance 100 mW logic | 101.45 mW | 101.45 mW | sign-off power, run 021 |
| core_clk insertion / skew at SS | 350 / 80 ps | 327.4 / 47.5 ps (FF: 190.6 / 30.3 ps) | 327.6 / 47.0 ps (FF: 190.9 / 30.5 ps) | scripts/clock_tree_report.tcl, run 020 |
| lane_clk insertion / skew at SS, each of 20 | 350 / 80 ps | 100.4 to 111.4 / at most 9.3 ps (FF: at most 64.8 / 6.9 ps) | 100.4 to 111.4 / at most 9.3 ps (FF: at most 64.8 / 6.9 ps) | scripts/clock_tree_report.tcl, run 020 |
| scan_clk at the registers, shift, SS (mean by multiplexer) | balanced | 295.0 to 315.9 ps (FF 167.3 to 190.7 ps) | 295.0 to 315.9 ps (FF 167.3 to 191.0 ps), now with the registers behind the clock gates | scripts/scan_clock_report.tcl, run 020 |
| port-register skew to the clock's mean | 50 ps | within the limit (at most 14.4 ps) | within the limit at every corner (at most 14.5 ps, core_clk at SS) | sign-off clocks, run 021 |
| Gray buses: delay / spread, SS and FF | 600 / 150 ps | at most 172.2 / 40.7 ps at SS, 78.9 / 18.0 ps at FF | at most 172.2 / 40.7 ps at SS, 78.9 / 18.0 ps at FF (all 40) | scripts/gray_bus_table.tcl, run 020 |
| buffer data to the core read mux, SS | 800 ps (SDC 500 ps) | at most 384.3 ps | at most 384.3 ps | scripts/buffer_read_delay.tcl, run 020 |
| demand read latency, lane pin to fe_rd | 14 core cycles | 9 cycles (8.66 ns) | 9 cycles (8.66 ns) | bench, run 021 |
| throughput, corrected data bits per core cycle | 512 | 512 | 512 | bench `+test=workload`, run 021 |
| lane phases: eight offsets under slow drift | identical data, no overflow | all eight: one signature, no overflow | all eight: one corrected-data signature, no overflow | bench `+test=phase`, run 020 |
| D4: writes at READ_LATENCY 0 beside a copy read in flight | no write lost or reordered | open (shown by hand, the run failed) | closed: the listed run passes (it fails on release 1.1's RTL at the line buffer's check) | bench `+test=sparing +seed=4 +untrained_writes`, run 021 |
| coverage, lines / branches | 90% / 90% | 98.0% / 97.0% | 98.0% / 97.2% | sign-off coverage, run 021 |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20 | 29 of 30 (96.7%) / 19 of 20 (95%); survivors 9 and 94 | sign-off mutants, run 021 |
| equivalence, final netlist to synthesis and to RTL | proved | to synthesis: proved; to RTL: 166 points on random cycles; `make equiv-final` EQUIVALENT | to the patched synthesis: proved; to RTL: the sign-off's check passes with 166 of 24,568 registers on random cycles; `make equiv-final` of the final netlist against the RTL: EQUIVALENT | sign-off equiv and rtl, run 021; `make equiv-final`, run 020 |
| frozen against release 1.1's layout | ports, pins, pin order, outline, placement, clock tree unchanged | (no start) | unchanged; 185 cells removed, each listed | sign-off frozen, run 021 |
| gate-level simulation | every bench run | 24 of 24 | 24 of 24, synthesized and final netlists | sign-off gatesim, run 021 |
| scan shift through every chain | all 24 chains | pass | pass (24,143 flip-flops) | scripts/scan_shift_sim.sh, run 020 |
| control outputs known after reset (four-state) | none unknown | pass | pass | scripts/four_state_sim.sh, run 020 |
| static IR drop per rail | 3% | 0.99% VDD, 0.96% VSS | 0.99% VDD, 0.96% VSS (supplies ideal at the M7 pins) | sign-off ir, run 021 |
| DRC, LVS | no class beyond a stock block's | 0 violations; 0 shorts and 0 opens | 0 violations; 0 shorts and 0 opens (metal traced to the cells' pins, no LVS deck for the kit) | sign-off drc and lvs, run 021 |
| crossings, structure, electrical | every crossing listed, rules met | pass | pass (electrical with the scan_en port buffer that the ECO added) | sign-off crossings, structure and electrical, run 021 |
| planted faults | each caught | 4 of 4 | 4 of 4 (tracker compare, lap check, one-stage synchronizer, widened exception) | sign-off faults, run 021 |
| hand-off views equal to the rebuilt ones | equal | 7 of 7 | 7 of 7 | sign-off rebuilt, run 021 |
| hand-off constraints read alone | no error, no unconstrained port or endpoint | pass, but 8,680 shift endpoints not judged | pass, func and shift at SS and FF, every endpoint judged (func: 24 bounded scan inputs; shift: none) | `make handoff-sdc-check`, run 020 |
| die area | at most 54,750 um2 | 54,748 um2 | 54,748 um2 (405.54 x 135.0 um) | sign-off goals, run 021 |
| SLVT share of cells | at most 28% | 2.3% of 98,596 standard cells | 2.4% of 98,679 standard cells | scripts/util_vt.tcl, run 020 |
| instances | about 53,000 | 83,392 synthesized; 98,596 standard cells routed | 83,464 in the patched synthesized netlist (24,557 registers); 98,679 standard cells routed | synthesis and flow, run 020 |

Slack thinner than release 1.1's by more than 3 ps: none. The setup, hold and recovery items are within
0.6 ps of release 1.1's at every mode and corner (the least, setup at FF in functional mode, +272.4
against +273.0 ps, from `fe_cmd_addr[42]`). The output checks at SS moved most, both under 3 ps and
outside the ECO: output setup at `fe_req_addr[2]` +88.3 against +91.0 ps and output hold at
`phy_wr_data[237]` +123.5 against +126.5 ps (run 020 against run 018); their delays count from
core_clk's mean arrival, and the cause of the shift was not traced further.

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
- D1 of the design review stays open: a hit holds its write-data slot to n+RL+5. Closing it needs a
  store of about 3,700 flip-flops, which no ECO can add (design review, RTL as built).
- The bench catches D4 on release 1.1's RTL only through the line buffer's `fill_redirect_apart`
  assertion: every redirect that met a fill there met a fill without a burst, whose line is read again
  after training, so the data checks alone pass. The sign-off's mutants run without assertions, so a
  mutant that removed the new hold would not be caught by data (verification notes, Known misses).
- The D4 case extends the listed sparing run rather than adding a run, since the sign-off takes at most
  twelve bench runs; that run without `+untrained_writes` is no longer listed on its own.
- No spare cells: a later logic change is again an all-layer ECO (integration notes, ECOs and spare
  cells).
- The port registers behind inputs keep 1,804 hold cells in shift mode at FF (release 1.1's cause: the
  reference pin's clock path gets no common-path credit).
- The lanes' scan_clk taps are balanced on placement estimates to each lane's read side; on the
  extracted layout the lanes' register means lie up to 17 ps before the core's mean at SS.
- The core tree is the tree builder's, from the clock multiplexer, not the plan's hand-drawn trunk; it
  meets insertion and skew (implementation plan, Clock trees, As built).
- Two mutants of 30 survive the bench (9 and 94); the reasons are in the verification notes (Surviving
  mutants), with the bench's known misses.
- The sign-off's RTL check rests some compare points (syndrome and check-symbol registers, wide XOR trees)
  on random cycles; `make signoff` also runs the project's proof of the whole final netlist against the
  RTL (`make equiv-final`), which closes them; the landing checks do not run it. Its bad case on a parity
  tree ends as no answer (INCONCLUSIVE) rather than a counterexample, a known weakness; a swapped gate
  outside the parity trees is refuted with a counterexample (`make equiv-final-bad-gate`).
- The ECO's cone search (`flow/eco_cones.py`) finds changed endpoints by random simulation (4,096
  patterns); it proves nothing itself, and a change that no pattern reaches would be missed there. The
  sign-off's equiv and rtl checks and `make equiv-final` prove the result.
- The SRAMs have typical timing views only, so paths through them are estimates, derated by 10%; the
  hand-off timing models use one extraction for SS and FF, since the kit has one set of RC rules.
- The hand-off constraints name one reference pin per port group for both corners, where the sign-off
  picks one in each corner's session; on this layout each lies within 0.1 ps of its clock's mean.
- The pictures show run 016's layout (this release's base), not the ECO's cells.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the synthesizable RTL, one module per file; `rtl/scrb.sv` is the top |
| `models/` | behavioural models of the three SRAM macros, for simulation only |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the copy protocol and the tracker pipeline (`make model`) |
| `constraints/` | the SDC of each mode: `func.sdc` and `shift.sdc` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and ECO scripts and settings; the functional ECO (`eco.mk`, `eco_cones.py`, `eco.tcl`) and, in `flow/base`, release 1.1's copies of the sources that the base layout reads |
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

`make signoff RUN=LABEL` rebuilds the base layout to GDS from a clean checkout (synthesis of release
1.1's sources, floorplan, scan, placement, clock trees with the scan_clk tree and the chains stitched
again, routing, the timing ECO on the routed database, fill and the GDS merge), then the functional ECO
(`make eco`: synthesis of the current RTL, the changed cones, the patch on the base's final database,
the final report and GDS), builds the hand-off views and reads their constraints
alone (`make handoff-sdc-check`), runs the whole sign-off command (`SIGNOFF_FLAGS=--record` writes its
figures to `runs/signoff.csv`), then the project's own checks and the final-netlist equivalence proof
whatever the command's verdict, and writes the lane-phase report. `make handoff` builds the views for
the top in `build/handoff` with a manifest, and `make handoff-commit` copies the small ones to
`handoff/`. `make pictures` draws the five pictures. `make hold-cell-table` and `make power-groups` give
the hold cells by class and by mode and corner, and the workload power by group, of a sign-off run.
`make own-checks-bad` shows each own check failing on a bad input, `make handoff-sdc-check-bad` and
`make handoff-sdc-check-bad-shift` the constraint check, `make eco-patch-check-bad` the check of the
patched netlist, and `make icg-shift-case-bad` the clock gate that the open timers leave unclocked when
scan enable is held at its port (`make icg-shift-case` passes with the shift constraints). `make equiv-final` proves the final netlist equal to the RTL, `make equiv-final-bad`
shows that proof not passing on a swapped XOR gate, and `make equiv-final-bad-gate` shows it refuting
a swapped gate in the tracker with a counterexample. The release run is
`signoff run signoff/scrb.toml --release`, on a build that `make signoff` made. `make model` runs the
Murphi models (not part of CI).

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys,
KLayout with its Python module, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Rumur is needed only for `make model`.
