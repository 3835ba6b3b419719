===================================
Firethorn-SCRB integration notes
===================================

These notes are for the team that places ``scrb`` in the chip. The block takes
four clocks and three resets, talks to the PHY on twenty lane clocks, to the
channel's front end on core_clk and to software through a 32-bit register port
on mgmt_clk. The ports, registers and timing are given in the Firethorn-SCRB
interface specification, and the design behind them in the implementation
plan. Here we collect what the top level has to provide and what the front end
and software have to do. One layout serves two speed grades, DDR5-8000 with
core_clk and the lane clocks at 1.0 GHz and DDR5-8800 at 1.1 GHz (see
`Speed grades`_).

Clocks and their roots
======================

Every clock input reaches its registers through a ``clock_mux`` at its root,
which passes scan_clk instead while ``scan_mode`` is 1. The kit has no
two-input multiplexer cell, so each ``clock_mux`` is an AO22x2 cell
(``u_select``) with an INVx2 (``u_invert``) on ``scan_mode``. The clock
defined on the port propagates through ``u_select/Y``, and the mode is chosen
by case analysis on ``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 34 38

   * - clock port
     - period
     - root (output of the mux)
     - sinks
   * - ``core_clk``
     - 1.000 ns, 0.909 ns at DDR5-8800
     - ``u_core_clock_mux.u_select/Y``
     - most registers, all ten SRAMs, the 80 clock gates
   * - ``lane_clk[i]``
     - as core_clk
     - ``g_lane_clock[i].u_clock_mux.u_select/Y``
     - lane i's pin register, elastic buffer, write pointer and read-pointer
       synchronizer
   * - ``mgmt_clk``
     - 4.000 ns
     - ``u_mgmt_clock_mux.u_select/Y``
     - the mgmt half of the register bridge
   * - ``scan_clk``
     - 10 ns
     - the second input of all 22 muxes
     - every register, in shift mode only

- The lane clocks are asynchronous to core_clk and to each other. The PHY
  keeps each one running while ``lane_rst_n`` is high and may stop it while
  ``lane_rst_n`` is low.
- ``scan_mode`` is static, 0 in functional mode. While it is 1, every reset
  synchronizer holds its domain out of reset and blocks its asynchronous
  clear, so a reset pin that moves during shift does not disturb the chains.
- The clock gates are the kit's ICGx2 cells behind ``clock_gate``, all on
  core_clk, with ``scan_en`` as their test enable: 32 in the descriptor
  queues, 16 in the write-data queues, 24 on the tracker entries and 8 on the
  staging registers.
- There are 23 reset synchronizers: one each for core_clk and mgmt_clk, one
  per lane clock, and a core_clk copy of ``lane_rst_n`` that resets the core
  read side of the lanes.

Port budgets
============

Every port delay counts from the mean arrival of its clock at the block's own
registers, not from the clock port. The parent balances its clock tree to that
mean, so the clock's insertion inside the block cancels, and the block keeps
the registers on its port paths within max(5% of the period, 30 ps) of the
mean at every corner, 50 ps at DDR5-8000 and 45 ps at DDR5-8800
(implementation plan, section "Port budgets"). The delays are those of the
functional and shift constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``).

The outside budgets are the same in ps at both grades, so the faster grade
takes its 91 ps from the time left to the block.

.. list-table::
   :header-rows: 1
   :widths: 34 12 13 13 14 14

   * - ports
     - clock
     - outside, max (ps)
     - outside, min (ps)
     - left to the block, DDR5-8000 (ps)
     - left to the block, DDR5-8800 (ps)
   * - ``phy_rd_data[32i+31:32i]``, ``phy_rd_valid[i]``
     - lane_clk[i]
     - 450
     - 40
     - 550
     - 459
   * - ``phy_wr_data``, ``phy_wr_en``
     - core_clk
     - 500
     - 0
     - 500
     - 409
   * - ``fe_wr_data``, ``fe_wr_valid``, ``fe_cmd_*``, ``fe_req_credit``
     - core_clk
     - 550
     - 0
     - 450
     - 359
   * - ``fe_rd_*``, ``fe_wr_ready``, ``fe_cmd_credit``, ``fe_req_*`` (out),
       ``fe_ready``
     - core_clk
     - 550
     - 0
     - 450
     - 359
   * - ``mgmt_req``, ``mgmt_we``, ``mgmt_addr``, ``mgmt_wdata``, ``mgmt_ack``,
       ``mgmt_err``, ``mgmt_rdata``, ``mgmt_irq``
     - mgmt_clk
     - 1,600
     - 0
     - 2,400
     - 2,400
   * - every port in shift mode
     - scan_clk
     - 2,000
     - 0
     - 8,000
     - 8,000

In functional mode ``scan_in`` is bounded to 800 ps from the pin, with no
clock and no hold check, and ``scan_out`` and ``scan_clk`` are not timed,
because ``scan_out`` is held low and ``scan_clk`` reaches no register.

The reset inputs are asynchronous. Each reaches only its reset synchronizers,
within 800 ps and with no hold check. ``mgmt_irq`` is a level from a
synchronizer and can be sampled by the parent on mgmt_clk.

Speed grades
============

The block is built once, at DDR5-8800, and signed off at both grades. The
grades differ only in the period of core_clk and of the lane clocks (1,000 ps
and 909 ps). Every cycle count of the interface stays, so the front end and
software see the same block. The PHY's limits and the synchronizers'
resolution time change with the period, as below. Power and IR drop of each
grade are under Hand-off, Power.

PHY skew and drift
------------------

Training and the elastic buffers count in lane cycles, and the PHY's skew and
drift are counted in ps, so the PHY's limits shrink with the period. At
``EB_DEPTH`` 6:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - PHY limit
     - DDR5-8000
     - DDR5-8800
   * - lane-to-lane skew of a subchannel at a TRAIN
     - 1,000 ps
     - 909 ps
   * - drift of a lane between TRAINs, either way
     - 1,000 ps
     - 909 ps

A skew within the limit keeps every lane's offset at 1 or less, and such a
lane has one entry of room each way. A lane with offset 0 has a second entry
upwards (2,000 or 1,818 ps). A larger skew may still train, because training
holds an early lane back by up to two cycles, but a lane held by two sits at
the upper edge of its buffer with no whole entry of room upwards. For
example, a skew of 950 ps trains with offset 1 at DDR5-8000 and offset 2 at
DDR5-8800. The interface specification gives the rules (sections Training
and Lane window).

Synchronizers
-------------

Every core_clk and lane_clk synchronizer has 91 ps less to resolve at
DDR5-8800, and its MTBF falls by a factor of e^(91 ps / tau), tau being the
flip-flop's resolution time constant, which the kit does not give. The
mgmt_clk synchronizers keep their time. The least resolution time in each
group, at SS, was read on release 2.2's layout with the parasitics of its
DDR5-8800 sign-off run (run 031, ``make sync-resolution``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - synchronizers
     - clock
     - DDR5-8000 (ps)
     - DDR5-8800 (ps)
   * - lane write pointer and overflow
     - core_clk
     - 828.2
     - 737.2
   * - lane read pointer
     - lane_clk[i]
     - 865.6
     - 774.6
   * - register request
     - core_clk
     - 871.1
     - 780.1
   * - register acknowledge, ready, interrupt
     - mgmt_clk
     - 3,875.0
     - 3,875.0
   * - core reset, core copy of the lane reset
     - core_clk
     - 751.1
     - 660.1
   * - lane resets
     - lane_clk[i]
     - 864.1
     - 773.1
   * - management reset
     - mgmt_clk
     - 3,864.2
     - 3,864.2

Front-end checklist
===================

The front end keeps these rules. Each is given in full in the interface
specification, in the section named.

- Descriptors in DRAM issue order, at most one per subchannel in any two
  edges, one credit each (Descriptors).
- Ops 2 to 6 only in answer to a request of the block, with its id and
  address, and exactly one answer per request (Requests).
- At most 15 request credits outstanding per subchannel (Credits and
  fe_ready).
- Every read-type descriptor, TRAIN included, at one fixed lead before its
  burst, so that RL falls in the specified range (Parameters and constants).
- TRAIN only with all 16 descriptor credits held, then nothing else on that
  subchannel until the TRAIN's credit returns (Training).
- TRAIN first to an untrained subchannel, as a traffic rule: reads sent
  before it complete with status 3, and writes are completed in order with
  any copy of their line (Redirects). After a lane or core reset no TRAIN
  before edge r+5, r being the first core edge after the reset input rises
  (Training).
- From COPY_DONE(L) to RETIRED(L), L routed to S and new demand accesses of L
  held (Requests).
- Write data with valid and ready, and ``fe_wr_ready`` allowed to stay low
  for some edges after a WR that hits a tracked line (Writes).
- Nothing while ``fe_ready`` is low, and the flush below.

When fe_ready falls
-------------------

``fe_ready`` falls at the first edge that samples ``core_rst_n`` low.
The tracker's state is then gone, so the front end:

- stops sending descriptors and write data,
- discards every block request that it holds and zeroes its descriptor and
  request credit counts,
- routes every line whose COPY_DONE it has seen and whose RETIRED it has not
  yet processed back to its failing rank F, which still holds the newest
  data, and releases the accesses of those lines that it holds there,
- treats the line of every WR or SCRUB_WR whose beat 1 was due at or after
  the edge at which ``fe_ready`` fell as lost until it is written again,
  because the reset cut its data and left the DRAM line undefined,
- waits for ``fe_ready`` to rise, counts the 16 credit pulses of each
  subchannel, and grants its request credits again.

Both subchannels are untrained after a core reset, so the sequence below
follows.

Programming sequence
====================

After a core reset, or at power-up once all three resets have been released:

#. Wait until the register port answers without ``mgmt_err``. The core half
   takes a few mgmt_clk cycles after the reset to come back.
#. Have the front end TRAIN each subchannel. When both TRAIN credits have
   returned, read ``STATUS``: both trained bits set, no training-failed bit,
   ``READ_LATENCY`` of 4 or more in both fields and ``LANE_MISSING`` as
   expected. Release 2.2 fails a training outside 4 to 11 by itself;
   release 2.0 fails it only above 11. A failed or out-of-range training is
   retried before anything else.
#. Clear ``IRQ_STATUS`` by writing ones, then set ``IRQ_ENABLE``.
#. Write the retired-row map of each subchannel, entries in increasing
   {rank, bank, row} order. The hardware has cleared both maps in the 256 core
   cycles after the reset, so an unwritten entry already ends the list, and a
   map access in that time waits for the clear. Then set
   ``PATROL_INTERVAL``, ``PATROL_START`` and ``PATROL_END``, and write
   ``CTRL`` with ``patrol_en`` = 1.
#. To start a copy, set ``COPY_SRC_RANK``, ``COPY_DST_RANK``, ``COPY_START``
   and ``COPY_END``, then write ``CTRL`` with ``copy_start`` = 1 and the
   subchannel mask in ``copy_subch``. The same write sets ``patrol_en``, so
   it carries 1 there if the patrol is to keep running.
   ``IRQ_STATUS.copy_done`` and ``STATUS.copy_busy`` = 0 mark its end, and the
   lanes stay out of reset until then.
#. If a core reset cut a copy short, copy again exactly the lines that the
   front end still routes to F, taking the list from the front end, one range
   of consecutive lines per copy. Lines retire out of order, so the first line
   not yet retired is no safe point to restart from. A line already on S would
   be copied again and get older data from F.

After a lane reset alone the registers keep their values except the training
results (``READ_LATENCY``, ``LANE_OFFSET``, ``LANE_MISSING``, ``LANE_ERROR``,
``DRIFT_WARN`` and the training bits of ``STATUS``), so both subchannels are
untrained. The reads in flight complete at their edges, with their line or
with status 3. The front end trains each subchannel again (step 2), no earlier
than edge r+5, and the rest stands. After a mgmt reset alone nothing is
reprogrammed, and ``mgmt_irq`` follows the interrupt state again within a few
mgmt_clk cycles.

Behaviour to plan for
=====================

- A TRAIN returns nothing on ``fe_rd``. Its credit marks the end of the
  training.
- A training that measures RL below 4 or above 11 fails, like one with two
  lanes missing. On release 2.0 one that measures less than 4 succeeds, and
  software catches it in ``READ_LATENCY``.
- A write to a line under copy sampled while its subchannel is untrained is
  redirected into the copy once the reads sent before it have filled, so its
  write-data slot is held until then (Redirects).
- Every read of an untrained subchannel completes with status 3, once the
  redirects of the writes sampled before it have been written, and each one
  logs a no-burst record and raises the uncorrectable interrupt.
  Words that the lanes deliver while the subchannel is untrained are ignored
  and not counted as stray beats.
- A write of ``READ_LATENCY`` changes each subchannel whose field holds 4 to
  11 and leaves the other as it was, so a field of 0 keeps that subchannel
  unchanged. A write of ``CTRL`` sets all its fields.
- The design review lists these and the other open deviations of the RTL
  (section "RTL as built").

Hand-off
========

The views for the top are built by ``make handoff HANDOFF_RUN=LABEL`` from
the final layout and the flow's extraction of it, and the small ones are kept
in ``handoff/`` (see its README). The figures in this section come from
release 2.2's layout (runs 030 and 031, final DEF sha1 6263b413fac4) and its
sign-off runs under both grades (run 031).
The manifest in ``build/handoff`` gives each view's size and SHA-256, the
commit and the run.
The functional constraints, timing models, budgets and clock insertion are
made for each speed grade and stand in ``grade_8000/`` and ``grade_8800/``
(``grade_GRADE`` below). The other views serve both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``scrb.gds``
     - merged final GDS
   * - ``scrb.v``, ``scrb_pg.v``
     - final netlist, without and with supply pins
   * - ``scrb_synth.v``
     - synthesized netlist
   * - ``scrb.lef``
     - abstract, 405.54 x 135 um
   * - ``grade_GRADE/scrb_SS.lib``, ``grade_GRADE/scrb_FF.lib``
     - timing models, library names ``scrb_GRADE_SS`` and ``scrb_GRADE_FF``
   * - ``grade_GRADE/scrb_func.sdc``, ``scrb_shift.sdc``
     - the block's constraints in each mode, reading no other file
   * - ``grade_GRADE/scrb_budgets.sdc``
     - the functional port delays alone, against each clock's mean insertion
   * - ``grade_GRADE/scrb_clock_insertion.tsv``
     - insertion of each clock at SS and FF
   * - ``scrb_SS.spef``, ``scrb_FF.spef``
     - extracted parasitics

Pins
----

All 2,690 signal pins lie on the south edge, on M5, in the spine order of
the floorplan. The supplies are M7 straps, which are the block's pins, and the
abstract closes M1 to M7 over the whole outline, so the top routes over the
block on M8 and M9 only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - pins, west to east
     - layer
     - notes
   * - lanes 0 to 9 (``lane_clk``, ``phy_rd_*``, ``phy_wr_data``, front-end
       data), subchannel 0 control, ``scan_in[11:0]``, ``scan_out[11:0]``,
       register port, ``mgmt_rst_n``, ``lane_rst_n``
     - M5
     - from 4.08 um
   * - ``core_clk``
     - M5
     - at the middle of the edge, 202.76 um
   * - ``core_rst_n``, ``fe_ready``, ``scan_clk``, ``scan_mode``,
       ``scan_en``, ``scan_in[23:12]``, ``scan_out[23:12]``, subchannel 1
       control, lanes 10 to 19
     - M5
     - to 401.47 um
   * - ``VDD``, ``VSS``
     - M7
     - straps 0.544 um wide on a 10.8 um pitch

Clocks
------

Each clock enters at its port and reaches its registers through the clock
multiplexer at its root. Insertion is the latency from the port to each
register's clock pin, midway between its early and late arrival, with the
SRAMs and clock gates left out and no driver on the port. Port delays count
from the mean, so the top balances its tree to it.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - clock
     - registers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - FF mean / SS mean
   * - ``core_clk``
     - 19,563
     - 184.5 / 206.0 / 221.3
     - 113.1 / 131.8 / 141.5
     - 0.64
   * - ``lane_clk[0]``
     - 257
     - 77.8 / 78.9 / 79.4
     - 47.1 / 50.2 / 50.9
     - 0.64
   * - ``lane_clk[1]`` to ``lane_clk[19]``
     - 257 to 259
     - 73.9 to 79.4 (mean)
     - 47.1 to 49.9 (mean)
     - 0.63 to 0.64
   * - ``mgmt_clk``
     - 97
     - 69.9 / 70.5 / 71.1
     - 45.1 / 46.5 / 47.2
     - 0.66

The table of every clock is ``grade_GRADE/scrb_clock_insertion.tsv``; the
two grades' tables are equal, since insertion does not depend on the
period. The clock tree
check of the same run reports a larger insertion, because it takes the
latest arrival at any sink, the SRAMs included, with the port's driver. In
release 1.0 each lane tree carried about 190 ps of buffers at its root to
balance the lanes with the core in shift mode; that balance now sits in
scan_clk's own tree, and the lane insertion fell from about 277 ps to
about 87 ps at SS.

``scan_clk`` reaches every register through one tree inside the block: its
input buffer at the pin, a trunk along the south edge and a padded tap to each
clock multiplexer. In shift mode the registers behind each multiplexer are
clocked, on average, 250.6 to 283.6 ps after the pin at SS and 150.3 to
169.0 ps at FF (the project's scan-clock check, run 031).

Port timing
-----------

The port delays of the functional and shift constraints, listed above under
Port budgets, were met on release 2.2's layout in both grades' sign-off runs
(run 031) with the rest of the block: the worst functional slack was +40.1
ps for setup at SS at DDR5-8800 (+69.9 ps at DDR5-8000) and +6.0 ps for
hold at FF, and in shift +4,670 ps and +6.0 ps. Output setup at SS was +66.0
ps at DDR5-8800 (``fe_req_addr[11]``), and the port registers of core_clk
lay up to 21.5 ps from the clock's mean at SS. The timing models carry the same paths. They
were written from the functional constraints without ``set_driving_cell``,
so the top's own driver is counted once, and each port is timed against the
clock that the constraints give it.

Resets
------

The three resets are active low and asynchronous, each with its own
synchronizers inside the block. The top must assert each for at least 32 ns,
and may release it at any phase, since the block bounds the path from the
pin to its synchronizers and checks no hold there. ``scan_mode`` must be
held at 0 in functional mode.

Power
-----

The sign-off's power check reads the bench's workload on release 2.2's
layout at its power corner (TT), with the ten SRAMs counted at 3.3 mW each
at DDR5-8800 and 3 mW at DDR5-8000, since their models have no power data
(run 031):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - grade
     - power
     - energy per corrected bit
     - IR drop, VDD / VSS
   * - DDR5-8000
     - 101.8 mW
     - 0.198 pJ
     - 0.99% / 0.96%
   * - DDR5-8800
     - 111.9 mW (bench clock 0.908 ns)
     - 0.199 pJ
     - 1.09% / 1.06%

The supplies are taken as ideal at the M7 pins, so the top's own drop to
those pins comes on top.

Scan
----

There are 24 chains, each from ``scan_in[c]`` to ``scan_out[c]``, clocked by
``scan_clk`` while ``scan_mode`` and ``scan_en`` are 1. Chains change clock
tree through lockup latches. In shift mode every port has 2 ns of the 10 ns
scan clock outside the block. In functional mode ``scan_out`` stays low.

``scrb_shift.sdc`` holds scan enable at 1 on the scan flip-flops' SE pins,
not on the ``scan_en`` port. A top that sets case analysis on ``scan_en``
itself holds the clock gates' SE at 1 as well, and OpenSTA then passes no
rising edge through those gates, so 8,693 registers of the block go
unclocked in shift mode (hand-off notes). Set it on the flip-flops' pins in
the same way, or leave ``scan_en`` free.

Front end
---------

The front end keeps the checklist above, taken from the interface
specification (section "Front-end and software obligations"), and the flush
after ``fe_ready`` falls.

ECOs and spare cells
--------------------

Release 1.2 changed the logic by an all-layer functional ECO on release 1.1's
routed database (the write path's redirect hold, design review D4). Neither
release carries spare cells, so a metal-only ECO, which changes only the
wiring and leaves the base layers as they are, is not possible on them.

The 2.0 layout and every layout since carry 27 spare-cell clusters of 20 cells, 540 cells in all:
18 on a 50 um grid over the standard-cell rows, and nine beside the units
whose logic is the likeliest to change (the two write paths, the two command
queues, the two read paths, the tracker twice and the patrol unit). Each
cluster holds:

- two each of NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO21x1, OA21x2, INVx2 and
  BUFx2,
- one XOR2x1,
- two SDFHx1 scan flip-flops,
- one TIELOx1.

The cluster's TIELOx1 ties every data input of the cluster low. The spare
flip-flops are clocked by core_clk from a leaf of its tree, since the
sign-off finds every register clocked, so each is a clock sink (54 in all)
that holds 0; their SE and SI are tied low, and they stay out of the scan
chains. The other spares and the tie nets are dont_touch, so that no repair
sizes, buffers or removes them; the flip-flops are left free for the tree
builder. A cluster takes 2.52 um2, and all 27 take 68.1 um2.

A metal-only ECO that uses a spare flip-flop connects its D and QN and
times its setup and hold again; its clock is already on the tree.
The D4 fix would have needed about ten gates per write path, which the
cluster beside each write path and its two nearest grid clusters would
cover.

The layout of release 2.2 has the same 27 clusters, all 540 spare cells
unused. The metal-only ECO of release 2.1 (the training's lower bound on
spare cells of clusters spare_2 and spare_5) is not in it: release 2.2
carries that change in its RTL.

Open items
----------

- The kit has one set of extraction rules, so the parasitics are one
  extraction for SS and FF alike (run 011's sign-off files for SS, TT and FF
  were equal too). The FF timing model therefore has the same wire
  parasitics as the SS model, and only its cells are fast.
- ``scrb_func.sdc`` and ``scrb_shift.sdc`` name, for each port group, the
  register clock pin whose arrival its delays count from, chosen on the
  routed layout as the pin nearest the clock's mean arrival at SS and FF
  together. The sign-off chooses that pin in each corner's session on its
  own. On this layout every written pin lies within 0.1 ps of its clock's
  mean at both corners (the comments in the files give both figures).
- The netlists are not committed (the final one is 2 MB compressed); they are
  in ``build/handoff``.
- The bounded paths from ``scan_in`` and the resets are not checked in the
  timing models.
