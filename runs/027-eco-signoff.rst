===============================================
027 Sign-off of release 2.1 under both grades
===============================================

Run 027 signs off the ECO's layout of run 026 (try 7, final DEF sha1
06395df7b14c) at commit 5d86620, in this session's build folder, whose
base had been rebuilt from the committed sources and checked against
release 2.0's checksum. ``make signoff RUN=027 SIGNOFF_FLAGS=--record
SIGNOFF_RUN_JOBS=8`` found the base and the ECO up to date, built the
hand-off views, and ran the DDR5-8800 configuration in about 90 minutes. To fit
the session, the make was then stopped by hand while that run finished its
faults check, and the remaining steps were started by hand with the same
commands: the DDR5-8000 configuration, the project's own checks on the
ECO's layout and ``make equiv-final`` against the patched RTL. The first
DDR5-8000 run, started beside the DDR5-8800 run's faults check, was killed
by the kernel for memory after its first three checks; it was run again
alone.

DDR5-8800
---------

``signoff run signoff/scrb_8800_eco.toml -j 8 --record``::

  SIGNOFF OPEN scrb_8800_eco (not signed off): 29 passed; open: equiv, slack; not applicable: antenna, levels, record

- slack, open: setup at SS -28.0 ps, 11 of 50,633 endpoints, all in the
  ``deskew`` units (run 026 gives the cause). Setup at TT and FF, hold at
  every corner, output checks and shift mode pass: setup +156.8 / +199.2
  ps at TT / FF, hold +22.1 / +13.3 / +6.6 ps at SS / TT / FF, output
  setup +82.1 ps at SS, output hold +96.0 ps at SS. The hold and output
  figures are release 2.0's.
- equiv, open (``tool:`` row): 18 check-symbol registers of the write paths
  undecided, every other point proved (run 026 gives the cause). The rtl
  check of the same final netlist against the patched RTL passes (24,411
  of 24,578 registers proved, the rest on 64 random runs of 20,000 cycles
  with no difference).
- frozen: base layers, clock tree, pins, pin order and outline unchanged;
  0 cells added, removed, resized or moved; 13 nets routed again. The four
  goals on those figures pass.
- bench 37 of 37 at 0.908 ns, 36.0 s of simulation for the twelve runs;
  gatesim 24 of 24; coverage 98.4% of lines and 98.0% of branches; mutants
  30 of 30 and 19 of 20 in control logic, the survivor 93 being the old 94
  (the ``scan_mode`` term of lane 14's lane-side reset synchronizer). The
  draw moved by one with the patched ``deskew``; the old 9 and 104 are
  caught.
- faults 5 of 5: the two RTL faults and the lower-bound fault by the bench
  on the patched copy, the one-stage synchronizer by crossings on the ECO's
  netlist and DEF, the buffer-read false path by the own check.
- Port registers at most 42.2 ps from core_clk's mean at SS (bar 45.45 ps);
  power 111.8 mW in the workload; IR drop 1.09% on VDD and 1.06% on VSS;
  DRC 0; LVS no short and no open; rebuilt 7 of 7 (the LEF and shift
  constraints equal release 2.0's).
- record: the 19 figures of ``scrb_8800_eco`` were written to
  ``runs/signoff.csv``.

DDR5-8000
---------

``signoff run signoff/scrb_eco.toml -j 8 --record``, alone, 88 minutes::

  SIGNOFF OPEN scrb_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record

- slack 39 of 39: setup +63.0 / +235.3 / +297.8 ps at SS / TT / FF
  (release 2.0: +96.0 at SS, on the 500 ps bound of a lane's buffer read;
  the ECO's paths now bind at SS), hold +22.1 / +13.3 / +6.6 ps, output
  setup +173.1 ps and hold +96.0 ps at SS.
- equiv, open (``tool:`` row): the same 18 registers; rtl passes.
- frozen 5 of 5 (0 cells added, removed, resized or moved, 13 nets routed
  again), goals 6 of 6; bench 37 of 37 at 1000 ps (36.9 s of simulation);
  gatesim 24 of 24; coverage 98.3% of lines and 97.8% of branches; mutants
  30 of 30 and 19 of 20 (survivor 93); faults 5 of 5; port registers at
  most 42.2 ps at SS; power 101.7 mW; IR drop 0.99% and 0.96%; DRC 0; LVS
  no short or open; rebuilt 7 of 7.
- record: the 19 figures of ``scrb_eco`` were written to
  ``runs/signoff.csv``.

Own checks and proof
--------------------

``make own-checks`` on the ECO's layout with the DDR5-8800 run's
parasitics and the patched RTL (the variables that ``make signoff`` gives
it)::

  own-checks: failed: none; open in signoff/pending: none

core_clk insertion 301.2 ps and skew 63.3 ps at SS (181.2 and 35.5 ps at
FF), lane clocks 89.1 to 105.1 ps and at most 8.5 ps of skew, the 40 Gray
buses at most 165.8 ps of delay and 44.4 ps of spread at SS (the Gray-bus
table is regenerated from this layout, with one bus 0.1 ps slower), buffer
read at most 374.8 ps, utilization 52.7% and SLVT 4.5% of 98,000 cells,
scan shift through all 24 chains and the four-state reset bench on the
patched RTL: every figure is release 2.0's.

``make equiv-final`` with the patched RTL and the ECO's synthesis and final
database took 32 s and ended with the verdict EQUIVALENT (exit 0), the
proof's certificate checked, with scan held off.

So the final netlist of the ECO's layout is proved equal to the patched RTL,
which stands in for the sign-off's undecided equivalence points.
