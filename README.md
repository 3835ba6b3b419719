# Firethorn-SCRB

Firethorn-SCRB is the read, write, patrol-scrub and sparing datapath of one DDR5-8000 channel of a server
memory controller. It takes twenty PHY read lanes on their own strobe-derived clocks through elastic
buffers into the 1.0 GHz core clock, corrects any one failed x4 device with a Reed-Solomon RS(10,8)
chipkill code, returns corrected lines to the channel's front end at 64 GB/s, encodes write data for the
PHY, and runs a patrol scrub and a copy of a failing rank to a spare rank under live traffic. It is one
flat block, `scrb`, on the ASAP7 kit, with ten SRAM macros.

![Placed layout of scrb](doc/layout.png)

## Targets and results

Figures come from the run and commit named in each row; "open" means not yet measured or not met.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, func, SS | 0 ps or better | open | |
| hold, func and shift, FF | 0 ps or better | open | |
| core_clk insertion / skew at SS | 350 / 80 ps | open | |
| lane_clk insertion / skew at SS | 350 / 80 ps | open | |
| Gray buses: spread / delay to first flop | 150 / 600 ps | open | |
| buffer data to the core read mux | 800 ps (SDC bound 500 ps) | open | |
| demand read latency, lane pin to fe_rd | 14 core cycles | open | |
| throughput, corrected data bits per core cycle | 512 | open | |
| utilization | 52% | open | |
| SLVT share of cells | at most 28% | open | |
| static IR drop per rail | 3% | open | |
| instances | about 53,000 | open | |

## Status

The design is not signed off. What is closed and what is open is listed in `runs/README.rst` and in
`signoff/pending`.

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and helpers |
| `doc/` | the plan, the interface specification, integration notes, verification notes and the review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function sign-off (lock, design.json,
the testbench runs and mutants), the flow through global placement with its checks, the equivalence
proof of that netlist against the RTL, the early sign-off on the placed DEF and the floorplan check.

`make signoff` rebuilds the layout to GDS and runs the whole sign-off and the project's own checks.
`make model` runs the Murphi models (not part of CI).

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, Yosys, KLayout,
and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. Rumur is needed
only for `make model`.
