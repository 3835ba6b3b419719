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
it, with each routing layer in its own colour. All five come from release 2.2's layout (runs 030 and
031, final DEF sha1 6263b413fac4).

## State

**Release 2.2 is signed off under both grades** (run 031, `runs/031-signoff.rst`): one `make signoff
RUN=031 SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8` from a clean checkout of commit 595417e gave
SIGNOFF PASS for `scrb_8800` (30 passed) and `scrb` (DDR5-8000, 30 passed), and the project's own checks, the
hand-off constraint check and the final-netlist equivalence proof passed. Release 2.2 is the RTL with
two changes, both patches in `patches/` applied to a copy of `rtl/` and `tb/` in `build/src`:

- A training whose latest arrival is below RL 4 fails, as one above 11 does (design review, D6;
  interface specification, Training). Release 2.1 carried this as a metal-only ECO on the 2.0 layout
  and missed setup at DDR5-8800 by 28.0 ps; release 2.2 takes it in the RTL.
- After a lane reset, a read sampled at RL 0 waits until every redirect of a WR sampled before it has
  been written, and a redirect sampled at RL 0 waits only for the reads sampled before its WR, so a
  fill and a redirect never meet on a buffer macro and land in descriptor order (design review, D7;
  interface specification, Read returns and Redirects). A copy across a lane reset now writes the
  demand write's data to the spare rank. The sparing run drives the cases that failed
  (`patches/tb_lane_reset_redirects.patch`; verification notes, Test patches).

The layout is built from a netlist whose register arrays of two or more unpacked dimensions carry the
names that the sign-off's RTL reader gives them (`tools/README.rst`, Steps; `runs/030-rtl-names.rst`),
so the RTL check pairs every register: it passes at both grades, with 172 of 77,242 compare points
resting on random cycles (parity trees; verification notes, Equivalence).

Release 2.1's ECO scripts and configurations (`eco/`, `signoff/scrb_eco.toml`,
`signoff/scrb_8800_eco.toml`, `signoff/scrb_eco_faults.toml`, `design_eco.json`,
`design_8800_eco.json`) are not used by the build, the sign-off or the landing checks; they run at
commit bbab575. The release runs (`--release`) of release 2.2 were not made; release 2.0 (tag v2.0)
is the last release with them.

## Targets and results

Figures are the sign-off command's in run 031 (`build/signoff/scrb_8800` and `build/signoff/scrb`)
on release 2.2's layout (final DEF sha1 6263b413fac4), and the project's own checks of the same
`make signoff`, with the DDR5-8800 run's extracted parasitics. Figures of the layout alone (clock
trees, utilization, DRC) are the same at both grades. Release 2.0's figures are in
`runs/024-release.rst`.

| target | limit | DDR5-8800 (909 ps) | DDR5-8000 (1000 ps) | source |
|---|---|---|---|---|
| setup, func, SS / TT / FF | 0 ps or better | +40.1 / +153.0 / +198.2 ps | +69.9 / +217.2 / +289.2 ps | sign-off slack |
| hold, func, SS / TT / FF | 0 ps or better | +19.4 / +12.2 / +6.0 ps | +19.4 / +12.2 / +6.0 ps | sign-off slack |
| setup / hold, shift, SS / TT / FF | 0 ps or better | +4,670 / +4,744 / +4,776; +19.4 / +12.2 / +6.0 ps | the same | sign-off slack |
| output setup / hold, func, SS (worst port) | 0 ps or better | +66.0 / +100.4 ps | +157.0 / +100.4 ps | sign-off slack |
| port registers to their clock's mean | 45 ps at 909 ps, 50 ps at 1000 ps | at most 21.5 ps (core_clk at SS; 19.7 TT, 19.5 FF) | at most 21.5 ps | sign-off clocks |
| power in the workload (SRAMs at 3.3 mW each at 1.1 GHz, 3.0 mW at 1.0 GHz) | logic allowance 100 mW at 1.0 GHz | 111.9 mW (bench clock 0.908 ns) | 101.8 mW | sign-off power |
| static IR drop per rail | 3% | 1.09% VDD, 1.06% VSS | 0.99% VDD, 0.96% VSS | sign-off ir |
| core_clk insertion / skew over every sink (SRAM clock pins included), SS and FF | 350 / 80 ps | SS 270.7 / 44.6 ps, FF 168.1 / 35.9 ps over 19,573 sinks (registers alone 38.9 and 31.9 ps) | same layout | scripts/clock_tree_report.tcl |
| lane_clk insertion / skew at SS, each of 20 | 350 / 80 ps | 89.4 to 96.9 / at most 8.0 ps | same layout | scripts/clock_tree_report.tcl |
| Gray buses: delay / spread, SS | 600 / 150 ps | at most 200.8 / 74.1 ps (83 of 83) | same layout | scripts/gray_bus_table.tcl |
| buffer data to the core read mux, SS | 800 ps (SDC 500 ps) | at most 401.6 ps | same layout | scripts/buffer_read_delay.tcl |
| utilization, final; SLVT share | at most 54%; at most 28% | 52.8%; 3.6% of 97,292 | same layout | scripts/util_vt.tcl |
| spare cells | integration notes' plan | 540 in 27 clusters, all unused | same layout | integration notes |
| demand read latency, lane pin to fe_rd | 14 core cycles | 9 cycles (7.74 ns) | 9 cycles (8.66 ns) | bench |
| throughput, corrected data bits per core cycle | 512 | 512 (70.4 GB/s) | 512 (64 GB/s) | bench `+test=workload` |
| training at RL 2, 3 and 4, at every lane phase | RL 2 and 3 fail, RL 4 passes | RL 2 and 3 fail, RL 4 passes, 8 phases | the same, 8 phases | bench `+test=phase` |
| copy and patrol across a lane reset (D7) | the copy writes the WR's data; no fill meets a redirect | 4 copy and 5 patrol cases pass | the same cases pass | bench `+test=sparing +untrained_writes` |
| coverage, lines / branches; mutants all / control | 90% / 90%; 85% / 70% | 98.4 / 98.0%; 30 of 30 / 19 of 20 (survivor 93) | 98.4 / 98.0%; 30 of 30 / 19 of 20 (survivor 93) | sign-off coverage, mutants |
| equivalence: final to synthesis; final to RTL | proved | proved; proved, 172 of 77,242 points on random cycles | proved; proved, the same points | sign-off equiv and rtl |
| final netlist proved equal to the RTL (`make equiv-final`) | EQUIVALENT | EQUIVALENT (run 031) | same layout | `make equiv-final` |
| gate-level simulation; planted faults | every run; each caught | 24 of 24; 6 of 6 | 24 of 24; 6 of 6 | sign-off gatesim, faults |
| DRC, LVS | no violation; no short or open | 0; 0 and 0 | 0; 0 and 0 | sign-off drc, lvs |
| hand-off views | equal to the committed ones | 7 of 7 | 7 of 7 | sign-off rebuilt |
| die area | at most 54,750 um2 | 54,748 um2 | same layout | sign-off goals |
| instances | about 53,000 | 83,099 synthesized; 97,292 standard cells | same layout | synthesis and flow |

## What changes for the integrator

- Release 2.2 against 2.0: a training that measures RL below 4 fails (failure bit and interrupt set,
  `READ_LATENCY` 0, offsets 0, `LANE_MISSING` as measured), so the front end's lead must give RL 4 or
  more, as before. A read sent while its subchannel is untrained after a lane reset completes with
  status 3 only once the redirects of the writes sent before it have been written (interface
  specification, Read returns).
- Pins, supply pins and die are those of release 2.0 and 1.2. The abstract (`handoff/scrb.lef`) has the
  same pins and routing obstructions; only its implant obstructions end 0.2 um higher (at 134.147 um). Each grade's
  timing models, functional constraints, budgets and clock insertion in `handoff/grade_8000` and
  `handoff/grade_8800` are new, as is the shift constraints' scan_clk reference pin.
- The layout carries 540 spare cells (`spare_*`), all unused (integration notes, ECOs and spare cells).

## Hand-off

| what | where |
|---|---|
| GDS, final netlist with and without supply pins, synthesized netlist, parasitics, manifest | `build/handoff`, built by `make signoff` or `make handoff` |
| LEF abstract and shift SDC (both grades) | `handoff/` |
| functional SDC, Liberty at SS and FF, port budgets, clock insertion, per grade | `handoff/grade_8000`, `handoff/grade_8800` |
| Gray-bus table, all 40 buses at SS and FF | `doc/gray_buses.rst` |
| lane-phase report at the DDR5-8800 period | `doc/lane_phase.rst` |
| integration notes: pins, clocks, port timing, resets, power, scan, speed grades, front-end obligations, spare cells | `doc/integration.rst` |

## Open

- The release runs (`--release`) of release 2.2 were not made.
- Why the RTL check paired the four renamed arrays on release 2.0's netlist, which named them as
  release 2.2's first layout did, was not found (`runs/030-rtl-names.rst`).
- Under commands that break the credit rules, the command queue overruns and its counts of reads
  sampled and walked lose step (seen in a random-input probe of the RTL, `runs/030-rtl-names.rst`); a
  redirect or read sampled at RL 0 then waits on a wrong count. The interface forbids such commands,
  and the probe never built a redirect, so no wrong wait was seen.
- The lane-reset test of the sparing run shows its first case (copy at RL 9, read of L1 at n+7) failing
  on the RTL without the mend; the run stops there, so its other cases were not each seen to fail. It
  covers RL 9 and 11 for the copy and RL 10 for the patrol case, not RL 7 and 8, and no read sampled
  two edges after the write it must wait for, which the command queue's comment argues from the hit's
  timing. In the patrol case the order of the fill and the redirect is not seen at the ports, so the
  line buffer's assertion `fill_redirect_apart` is its check (verification notes, Test patches).
- The twelve bench runs took 50 s (DDR5-8800) and 46 s (DDR5-8000) inside run 031's whole
  runs, over the 40 s that the design description budgets; the sign-off notes this and runs on. Their
  time on an idle machine was not measured.
- Counter (`ERR_COUNT`) saturation is not checked: it needs at least 131,070 edges, about 36 s of bench
  time against the 40 s budget (verification notes, Known misses).
- Mutant 93 of the sign-off's draw (the `scan_mode` term of a lane's reset synchronizer) survives at
  both grades (verification notes, Surviving mutants). No drawn mutant falls in the lines of the D7
  mend; the planted fault `late_read_not_held` stands for them.
- The DDR5-8800 bench runs at 0.908 ns, since 0.909 ns gives a 910 ps clock; its target stays 0.909 ns.
- The bench prints no trained offset per lane, so the lane-phase table gives read latency and overflow
  at each phase and the plan gives the margins by offset (design review, G4).
- The design is about 1.6 times the specification's estimate of 53,000 instances, and depth 4 fails the
  reset run of the bench.
- D1 of the design review stays open: a hit holds its write-data slot to n+RL+5 (design review, RTL as
  built).
- The sign-off's RTL check rests 172 of 77,242 compare points (syndrome and check-symbol registers) on
  random cycles; `make equiv-final` proves the whole final netlist against the RTL. Its bad case on a parity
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
| `rtl/` | the synthesizable RTL as first released, one module per file; `rtl/scrb.sv` is the top |
| `tb/` | the self-checking testbench and its reference model as first released |
| `patches/` | every change to `rtl/` and `tb/` since, in the order of `patches/series` (`make sources` writes the patched copy to `build/src`) |
| `models/` | behavioural models of the three SRAM macros, for simulation only |
| `model/` | Murphi models of the copy protocol and the tracker pipeline (`make model`) |
| `constraints/` | the SDC of each mode: `func.sdc` (its period from the grade) and `shift.sdc` |
| `flow/` | floorplan, pins, power grid, scan, spare cells, placement, clock tree, routing and routed-ECO scripts and settings (the functional ECO of release 1.2 stays at tag v1.2) |
| `tools/` | the synthesis script, the make include and the notes on the tools that run each step |
| `signoff/` | the sign-off configurations of both grades (`scrb.toml`, `scrb_8800.toml`, with the shared `scrb_common.toml` and `scrb_base.toml`), the locked limits and the pending list; release 2.1's ECO configurations (`scrb_eco.toml`, `scrb_8800_eco.toml`, `scrb_eco_faults.toml`), which run at commit bbab575 |
| `scripts/` | the patched sources, the project's own checks, the hand-off and picture scripts, and the landing script |
| `eco/` | release 2.1's metal-only ECO (change search, ECO stage, pass-cone timing, base checksum), outside the build; it runs at commit bbab575 |
| `handoff/` | the small hand-off views for the top level: LEF and shift SDC shared, and per grade (`grade_8000/`, `grade_8800/`) the functional SDC, Liberty at SS and FF, budgets and clock insertion |
| `tests/cases/` | bad inputs on which the project's own checks must fail |
| `tests/faults/` | the deliberate test bugs that the sign-off plants |
| `doc/` | the plan, the interface specification, integration notes, verification notes, the review table, the Gray-bus and lane-phase reports and the pictures |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off's recorded figures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It writes the patched sources, runs the function
sign-off of the DDR5-8000 configuration (lock, design.json, the testbench runs, coverage and mutants),
the flow through global placement with its checks, the equivalence proof of that netlist against the
patched RTL, the early sign-off of the DDR5-8800 configuration on the placed DEF, the bench again at the
DDR5-8800 period, and the floorplan check.

Every make call first writes `rtl/` and `tb/` with the patches of `patches/series` to `build/src`
(`scripts/sources.mk`), which synthesis, the layout, the sign-off configurations and the own checks
read; run `make sources` before calling `signoff run` by hand. `make signoff RUN=LABEL` builds the
release from a clean checkout: the layout to GDS at the DDR5-8800 grade (synthesis, floorplan, scan,
placement with the spare cells, clock trees with the scan_clk tree and the chains stitched again,
routing, the routed ECO stage of the timing closure, fill and the GDS merge), both grades' hand-off
views and their constraints read alone, the whole sign-off command for `signoff/scrb_8800.toml` and
then for `signoff/scrb.toml` (`SIGNOFF_FLAGS=--record` writes their figures to `runs/signoff.csv`),
then the project's own checks and the final-netlist equivalence proof whatever the verdicts, and
writes the lane-phase report from the DDR5-8800 bench. `SCRB_GRADE=8000` builds a layout at the 1000 ps
constraints instead (variant `g8000`). `make handoff` builds the views in `build/handoff` with a
manifest, and `make handoff-commit` copies the small ones to `handoff/`. `make pictures` draws the five
pictures. `make hold-cell-table` and `make power-groups` give the hold cells by class and by mode and
corner, and the workload power by group, of a sign-off run; `make failing-paths` sorts the setup paths
under a slack bound by unit and cause; `make sync-resolution` tabulates each synchronizer's resolution
time at both grades. `make own-checks-bad` shows each own check failing on a bad input (the clock-tree
check twice: tightened limits, and an SRAM clock pin moved to the tree's root), `make
handoff-sdc-check-bad` and `make handoff-sdc-check-bad-shift` the constraint check, `make
sync-resolution-bad` the synchronizer table, `make check-floorplan-bad` the floorplan check, and `make
icg-shift-case-bad` the clock gate that the open timers leave unclocked when scan enable is held at its
port. `make equiv-final` proves the final netlist equal to the RTL, `make equiv-final-bad` shows that
proof not passing on a swapped XOR gate, and `make equiv-final-bad-gate` shows it refuting a swapped
gate in the tracker with a counterexample. The release runs are `signoff run signoff/scrb.toml
--release` and `signoff run signoff/scrb_8800.toml --release`, on a build that `make signoff` made.
`make design-8800` writes the DDR5-8800 design description from `design.json`. `make model` runs the
Murphi models (not part of CI).

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys,
KLayout with its Python module, rsync and patch, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`. Rumur is needed only for `make model`.
