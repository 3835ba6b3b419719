============
Verification
============

The top-level testbench ``scrb_tb`` checks ``scrb`` at its ports against a
reference model written from the interface specification. It plays the PHY,
the front end and the register master, and it compares every read return,
every PHY write beat, every block request, every credit pulse and every
register access with what the model expects. A run prints ``BENCH FAIL`` with
its reason and stops at the first mismatch, and prints ``BENCH PASS`` as its
last line only when every check of the run has passed.

Structure
=========

The bench has three files in ``tb/``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - ``scrb_ref_pkg.sv``
     - codes, register map and timing constants; the RS(10,8) encoder and
       decoder, the line decode as the read path does it, the poison pattern;
       the random streams and the content of unwritten lines; the lane
       schedule that the bench and the lane drivers share
   * - ``scrb_lane_phy.sv``
     - one PHY lane: its clock with a phase of K/8 ns plus a skew within one
       cycle and a slow bounded wander (1 ps steps, 100 to 160 ps either way),
       an excursion on request, a stop during a lane reset, and its read word
       driven 0.2 ns after each rising edge
   * - ``scrb_tb.sv``
     - clocks and resets, the DRAM model, the front-end model, the register
       master, the scoreboard and the runs

We kept the codec self-contained. Its own check runs at time zero against a
shift-and-add multiply and the test vectors of the interface specification,
and a fault there fails the run before the block is looked at.

The PHY and the DRAM
--------------------

The DRAM model holds 2 subchannels x 4 ranks of lines, kept in descriptor
order: a write-type descriptor stores the encoded line that the block must put
on ``phy_wr_data``, and the PHY check fails the run if any other beat leaves.
A line never written holds a fixed pattern of its address. Reads return the
stored line with the faults that a test injects: a failing device of a rank
(a nonzero symbol in every codeword), an error added to the next read of a
line, lanes without valid in the next read, a dead lane (valid held low), and
errors stored in a line until it is written again.

Every read-type descriptor, TRAIN included, gets its burst on the ten lanes at
lane tick n+3 and n+4, which the block trains to a read latency of 8 or 9.
Tick n of a lane is the lane edge that belongs to core edge n, so drift moves a
word in time but never from one beat to the next, as a strobe does.

The front end
-------------

The front-end model keeps the obligations of the interface specification and
checks the block against them:

- descriptors on credits, in one order, at most one per subchannel in two
  edges, with write data transferred beforehand on ``fe_wr`` (random gaps, the
  WR binds the oldest complete line);
- the write-data queue of 4 lines: beat 0 of a line may only be taken while
  fewer than 4 lines are held, where a line's space is freed at n+9 for its
  WR, or at n+RL+5 when the WR hits a copy entry (a hit on a patrol entry is
  counted at n+9, which only loosens the check);
- TRAIN only with all 16 credits home, then nothing else on that subchannel
  until the TRAIN's credit returns, and every other descriptor, answers
  included, only on a trained subchannel;
- request credits granted after ``fe_ready`` and returned with each answer,
  answers after a random or set latency, in any order, per operation or per
  line held back by a test;
- L routed to S and its demand accesses held from the processing of
  COPY_DONE(L) to RETIRED(L), and every unretired line routed back to F when
  ``fe_ready`` falls.

Tests can also queue a descriptor for a given edge, a WR without data, or a
demand write fired by an event of an entry (its read or write request or
descriptor, or COPY_DONE) plus an offset.

The scoreboard
--------------

These are checked in every core cycle from edge 2 on:

- ``fe_rd``: valid exactly at n+RL+4 and n+RL+5 of each RD, with its tag, the
  line's status and data from the model's decode, and nothing at other edges;
- ``phy_wr``: ``phy_wr_en`` exactly at n+8 and n+9 of each write-type
  descriptor, all 320 bits with check symbols; a SCRUB_WR or COPY_WR must
  carry the newest data of its line in descriptor order, with the poison
  pattern over the decoders' output for a copy of status 2 or 3;
- credits: 16 reload pulses on the 16 edges after ``fe_ready`` rises
  (which must be the third or fourth edge after the core reset), then one
  pulse per descriptor no earlier than the edge after its release (n+RL+2
  for a read, n+10 for a write, n+3 for an ACK, n+73 for a TRAIN), never
  more than 16, and all 16 home whenever the block is idle;
- requests: only with a request credit granted one edge earlier; patrol reads
  in walk order with the retired rows skipped and the interval kept; copy
  reads in line order and each line once, except that an entry whose copy
  read completed with no burst reads its line again (a lane reset met the
  read, or the decode predicts status 3), and then sends no COPY_WR for the
  lost read; each entry's life in order; no
  allocation on a line that a live entry covers; COPY_DONE not before the copy
  data has left, once; RETIRED after ACK + 3 and after the last copy write,
  with the spare line then holding the newest data of L;
- every read line is checked against the newest data written to it, so a read
  of a line on the rank that the front end routes it to cannot return stale
  data;
- core reset: ``fe_ready`` and every output at 0 from the first edge that
  samples the reset, and every return due from that edge cancelled;
- ``scan_out`` at 0, as the RTL ties it before scan insertion;
- register port: one ``mgmt_ack`` cycle per access and none without one, an
  answer within 16 mgmt_clk cycles for the register file and counters, and
  the port outputs at 0 in mgmt reset.

Registers, counters and records are read at points where their value is
known: ``ERR_COUNT`` per corrected device once per line and per status-2 line,
records in event order with every field and a cycle count near the event,
``RECORD_COUNT``, ``STRAY_COUNT``, ``IRQ_STATUS`` with ``mgmt_irq`` against
``IRQ_ENABLE``.

All random choices come from the bench's own streams seeded by ``+seed``, so a
run draws the same data in every simulator and from any start state.

Runs
====

Each run is the bench with ``+test=NAME`` and further plusargs. The sign-off
adds ``+period_ns=1``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - plusargs
     - what the run does
   * - ``+test=workload +seed=1``
     - Training, 100 mixed reads and writes, then 2,060 reads back to back on
       both subchannels. Prints ``FIGURE read_bits_per_cycle`` over the read
       window (first to last read beat) and the window's start and end times.
   * - ``+test=phase +phase=K +seed=1``, K = 0 to 7
     - Lane phases K/8 ns plus skew and wander. Training, 180 mixed accesses
       on clean data that must decode with status 0, ``LANE_ERROR``,
       ``RECORD_COUNT`` and ``IRQ_STATUS`` at 0, ``lane_overflow`` included.
       Prints one ``PHASE_REPORT`` line (phase, base offset, drift profile,
       a 32-bit hash of all corrected read data in order, the number of
       lanes set in ``LANE_ERROR``, and the least and greatest read latency
       in core cycles), whose signature must be the same for all eight runs.
       The read latency from the latest lane's pin to ``fe_rd_valid`` is
       checked against 14 cycles. Then one lane runs 5 cycles early and one 5 cycles late:
       ``DRIFT_WARN`` must show each, ``LANE_ERROR`` must name exactly those two
       and set ``lane_overflow``. The lanes come back, a lane reset and a TRAIN
       follow, and reads must be clean again.
   * - ``+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - All three resets together from a random start state, 32 ns, with a
       register write in the first mgmt cycle after them. Core reset alone in
       mid-traffic with patrol writebacks held by the front end (and a
       register read during it that must get ``mgmt_err``). Lane reset in
       each edge from 2 edges before to 13 edges after a read descriptor
       (two reads per subchannel per reset), training after it, reads after
       the training. Mgmt reset after one and two accesses, and in each of 10
       mgmt cycles of a write, with traffic running and a read in the first
       mgmt cycle after it. Core reset after one and two accesses with a write
       at its end, and in each of the 28 core cycles
       of a write handshake. All three
       together in mid-traffic with a write in flight. Lane reset alone in
       mid-traffic with the lane clocks stopped for 20 ns and TRAIN at r+5,
       the first edge the front end may use. Three full bursts on both
       subchannels after a lane reset and before the TRAIN, which must
       return nothing and leave ``STATUS``, ``STRAY_COUNT`` and
       ``RECORD_COUNT`` as they were. The first mgmt edge is not
       judged, because from a random start the reset acts on it. Last, scan
       mode (below).
   * - ``+test=codec +seed=2``
     - Training with one dead lane (``LANE_MISSING``, reads corrected), with
       two dead lanes (training failed, interrupt), with a burst late enough
       for RL 12 (training failed), and again with all lanes. Subchannel 1
       then trains with the PHY's lead moved for RL 6 and RL 11, and reads
       at each.
       Counters for one error in each device, a line with two devices in two
       codewords and two uncorrectable lines, and a bitwise W0C write. All 255
       error values at all ten devices on both subchannels (640 reads). Two
       devices in one codeword, equal values (S0 = 0), a correctable codeword
       beside an uncorrectable one, one lane invalid in an accepted beat, two
       invalid lanes (no burst). A WR without data (zeros with the poison
       pattern, protocol record) and its read back. Stray beats and a bitwise
       W0C of ``STRAY_COUNT``. The record rings wrapped, checked at their
       newest and oldest records, and a record read at 14 offsets around the
       edge in which its record is written. The lane offsets of subchannel 1
       after a full training. All 22 error counters of rank 1 on both
       subchannels read back at the end.
   * - ``+test=sparing +seed=4 +untrained_writes``
     - Register file: ID, field widths, an RO write, ``READ_LATENCY``
       writes outside 4 to 11 (ignored), ``RETIRED_MAP``, and 15 unmapped
       words. Patrol over two rows each retired on one subchannel,
       with an invalid map entry that must end the list, corrected, clean and
       uncorrectable lines, demand writes racing four of them, the position
       after stopping, and the lines read back. Copy of 14 lines per
       subchannel from a rank with a failing device under demand writes in
       every entry state, held reads of lines in flight, a copy start written
       while the copy is busy (ignored), and the lines read on S. A copy of
       40 lines per subchannel with demand writes fired at random states of
       its entries and traffic beside it. Fills and redirects back to back into one buffer while entries
       drain. A demand write at each edge from the copy read to RL+6 after it,
       with the write answered at once and every other line uncorrectable.
       Tracker full. Copy held behind a patrol of its spare line and the
       reverse. Protocol errors. Core reset with copy entries in four states
       and one line retired out of order, then the copy restarted without it.
       A demand write between the read and the fill of copy entries 16 and
       17, with the 16 entries below them waiting, and a copy of 12 lines
       whose source and spare rank are the same, with all 12 entries live.
       Last, a copy of 6 lines per subchannel from a rank without faults
       with a lane reset at the edge at which a copy read is sampled, so
       that its burst never arrives. The front end answers the repeated
       COPY_RD only after the training. The spare lines must equal F
       without poison and read back on S, and each repeated read must leave
       one record of type 3 (in the seed 4 run one read on subchannel 0 and
       two on subchannel 1 are repeated). Then 40 writes and 20 reads per
       subchannel back to back over 8 lines, with write data offered in
       every edge, first to lines with no entry and then to 8 lines per
       subchannel whose copy entries wait for their COPY_WR, so that every
       write hits. Each window prints a ``DEMAND_RATE`` line per subchannel.
       Finally ``+untrained_writes`` switches the front-end rule off for
       design review finding D4 (below), on each subchannel in turn. A copy
       of 4 lines meets a lane reset at the edge of a copy read, and four
       demand writes to that read's line follow at READ_LATENCY 0. Once the
       fills are done, with the subchannel still untrained, the queued write
       lines, ten writes without data and one with data go to the same
       line. Every write must be sent and hit the copy entry within the
       window. Both subchannels then train, the copy must complete, each
       spare line must equal F without poison, and each line is read back
       from S and from F.

Scan mode
---------

The reset run ends in scan mode, as the interface specification states it
under Resets (Scan mode and synchronizer values). We hold all three reset
inputs low for 40 core cycles, so that every domain is in reset, and then
set ``scan_mode`` to 1 with the resets still low and toggle ``scan_clk`` at
10 ns. The functional clocks keep running at their own rates the whole time,
so a domain root that passes its functional clock, alone or beside
``scan_clk``, runs about ten times too fast. The per-cycle checks are off
while ``scan_mode`` is 1, and the bench drives the register port itself on
``scan_clk``. It checks:

- ``fe_ready`` high at the first or second ``scan_clk`` edge, although
  ``core_rst_n`` is low, so the core's reset synchronizer holds the core out
  of reset at once;
- exactly 16 credit pulses on each subchannel, sampled once per ``scan_clk``
  edge, so the core is clocked by ``scan_clk`` only;
- a read of ``ID`` answered on ``scan_clk`` without ``mgmt_err``, with
  ``mgmt_rst_n`` low;
- ``LANE_ERROR`` at 0, read after the first start of the read pointers, so
  all 20 lane roots run on ``scan_clk`` in step with the core.

The bench then sets ``scan_mode`` back to 0, holds the resets for another
32 ns, trains and runs traffic.

Each of these changes, planted one at a time in a copy of the RTL, failed the
reset run in the simulator: lane 1's select inverter fed 0 (a lap error on
lane 1 only), the select of every root, of the core root or of the mgmt root
held in functional mode, every select inverter fed 0, and the ``scan_mode``
term removed from the output of every reset synchronizer (``fe_ready`` at the
third edge). The same term removed from a single lane's synchronizer was not
caught. That lane then stays in reset for the first two ``scan_clk`` edges
only, and the first start of the read pointers, at edge r+8 on
``scan_clk``, takes each lane's pointer as it is.

Test patches
============

The released bench in ``tb/`` stays as it is. Its changes are the test
patches of ``patches/series``, ``tb_training_and_redirects.patch`` for the
training's lower bound (design review, D6) and
``tb_lane_reset_redirects.patch`` for reads and redirects across a lane
reset (D7), applied with the RTL patches to the copy in ``build/src`` that
both grades' configurations run. The twelve runs keep their plusargs; the
new checks extend them.

- Front end ahead of its burst. The PHY model returns a burst at the
  descriptor's edge plus 3 plus the lead, and a word takes 5 or 6 edges
  from pin to capture, so RL 2 to 4 needs a burst before its descriptor.
  The lead is now kept per subchannel, and while it is negative the
  front-end model plans each descriptor four edges ahead, so that its
  burst is in the PHY's schedule before the lanes reach it.
- Each phase run ends with trainings at the lower bound. The lanes hold
  still, so that RL follows the lead exactly, and the bench measures the
  RL at its own lead first. Trainings at RL 3 and RL 2, with each lane
  delayed by its offset so that all ten arrive in one edge, must fail:
  ``READ_LATENCY`` and ``STATUS.trained`` stay 0, the failure bit and the
  interrupt are set, ``LANE_MISSING`` is 0 and every ``LANE_OFFSET`` reads
  0. A training at RL 4 must pass at RL 4 and then carries 40 reads and 50
  writes, and a copy under a demand write at each edge from its read to
  past its fill, with every copy write answered at once. Without
  ``rtl_training_lower_bound.patch`` the eight phase runs fail (``READ_LATENCY`` 0303 after the RL 3
  training), at 1000 ps and at 908 ps. The planted fault
  ``tests/faults/deskew_no_lower_bound.patch`` takes the bound out of the
  patched ``deskew`` and fails them too.
- The sparing run copies 12 lines per subchannel with a demand write three
  edges after the copy read of each of the 24 tracker entries, the reads
  answered one line at a time, so that each entry must count the
  redirect that is not yet in its slot. This is the check for mutant 104
  (below). The run also writes ``PATROL_START`` during a walk and again
  while idle: the walk goes on from its own position, and only the next
  enable loads the value written last.
- The sparing run, with ``+untrained_writes``, resets the lanes between a
  demand write and its redirect (``patches/tb_lane_reset_redirects.patch``).
  Four copies of two lines L0 and L1 hold both copy reads. The read of L0 is
  answered at edge r, a WR of L0 with a full line follows at n = r+RL, before
  the fill, and ``lane_rst_n`` falls 0.3 ns before edge n+3 for 34 ns. The
  read of L1 is answered during the reset, at RL 0, at n+RL-2 or n+RL-1, with
  RL 9 and 11 before the reset, on both subchannels. Once the subchannels are
  trained again, both beats of the copy write of L0 on ``phy_wr_data`` must
  hold the WR's line with its check symbols, the read of L0 must not be
  repeated, and L1 must be read exactly once more.
- In the same run, five patrol entries of one line each hold their read. A WR
  of the line comes at n with RL 10, the lane reset is sampled at n+2, and the
  read is answered at RL 0 at one of n+6 to n+10. The redirect lands first
  and the read's fill last, so the line must be logged as no burst (type 3,
  with its cycle count) and the entry must retire without a SCRUB_WR, as the
  table of the interface specification (Where requests meet) gives it. The
  order of that fill and redirect is not seen at the ports, so in this case
  the line buffer's assertion ``fill_redirect_apart`` is the check.
- The bench model completes every read sampled at ``READ_LATENCY`` 0 with
  status 3 and a type-3 record. On the series without
  ``patches/rtl_late_read_order.patch`` the sparing run fails at the first
  copy by ``fill_redirect_apart``, and with assertions off by the data of the
  copy write of L0. The planted fault
  ``tests/faults/late_read_not_held.patch`` fails it in the same way.
- The codec run writes ``LANE_OFFSET`` of subchannel 1's lane at offset 0:
  a write with every bit set stores 1, the lane's words then come one edge
  late and the error counters and records of those reads are checked, the
  offset set back gives clean reads, and an offset four entries more gives
  a lap error on that lane alone. It then drives ``STRAY_COUNT`` of both subchannels to saturation
  with a valid word on every lane in 65,600 edges without a read, clears
  one bit of each at saturation by W0C and counts one more stray beat.
  The watchdog of the codec run is 120 us for this.

The twelve runs of the patched bench took 50 s together at DDR5-8800 and
46 s at DDR5-8000 inside run 031's whole sign-off runs, with the other
checks beside them, against the 40 s that the design description budgets
(the sign-off notes it and runs on). Their time on an idle machine was not
measured; the lane-reset cases added about 4 us of simulated time to the
sparing run. The codec run is about 72,000 cycles of 17.8 s,
and each phase run about 4,400 cycles. The new checks come at the ends of
their runs or, for the lane-reset cases, after the untrained writes, so the
earlier parts draw the same random numbers as in release 2.0's bench.

Review findings and model cases
===============================

The table names the run that covers each finding of the design reviews and
each case of the protocol models. The bench sees the block only at its ports,
so a finding about an internal schedule is shown by the data that comes out.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - finding
     - run
     - how
   * - R1, P6
     - sparing
     - Copy reads answered first and demand writes to the previous line in
       the next slot, so fills and redirects take every edge of both beat
       macros while the entries drain. Every spare line is compared with the
       newest data at RETIRED and read back.
   * - R2, M1, P1
     - sparing
     - Demand writes to F:L at 1 to 12 edges after the COPY_WR descriptor and
       at 1 to 10 edges after COPY_DONE, before the front end routes L (it
       takes COPY_DONE 12 edges late), and 1 to 5 edges after the COPY_WR
       request. Reads of L queued after COPY_DONE are held and go to S after
       RETIRED.
   * - R3, M2, P7
     - sparing
     - Re-armed copies retire; a second COPY_WR held until after the ACK;
       two writes to one copied line; 80 lines copied under writes at random
       entry states; each copy ends with copy_busy 0 and the copy_done
       interrupt.
   * - R4, (f)
     - reset
     - mgmt and core resets after one and two accesses and within a write
       handshake; the written register checked, no acknowledge without an
       access, a read or write in the first cycle after each reset.
   * - R5
     - reset
     - Core reset with SCRUB_WR requests held by the front end and traffic in
       flight; no write leaves after it, registers at reset values, credits
       and traffic checked after it.
   * - D1
     - sparing
     - Writes back to back to lines under copy, all 80 hitting copy entries.
       The write-queue check holds each hit's line to n+RL+5 and fails a
       fifth line taken before then. The rates are in Results.
   * - D4
     - sparing
     - The last part of the sparing run (``+untrained_writes``) switches
       the front-end rule off, once per subchannel. It waits for a copy
       read, resets the lanes at that edge and sends four writes to the
       read's line at READ_LATENCY 0, at 3 and 1 edges before and after the
       read's own RL. After the fills, still untrained, the queued write
       lines, ten writes without data and one with data follow back to
       back, which a redirect queue held until the next TRAIN cannot take.
       The bench then trains, lets the copy of the four lines complete and
       checks the COPY_WR data and the spare line at RETIRED against the
       newest write, S against F, and reads of each line from S and from
       F. Times and results are given under Results.
   * - R6, D3
     - reset
     - Lane reset in each edge from 2 before to 13 after a read descriptor
       while the PHY still delivers the bursts; each read returns at its own
       edge with its tag, either as decoded or with status 3 and zero data
       (status 3 wherever its burst came in the reset), and the reads after
       the next training are correct. Full bursts that arrive on untrained
       subchannels are not returned, logged or counted as strays.
   * - R7, R9
     - phase
     - At each of the eight phases one lane overflows and one underruns;
       ``DRIFT_WARN`` shows both and ``LANE_ERROR`` names exactly those two.
   * - R8
     - phase
     - Eight phases give the same data signature and status 0 on every line.
   * - (a), P2 to P5
     - sparing
     - A demand write at every edge from 2 to RL+6 after the copy read, with
       the copy write answered at once, half the lines uncorrectable on F;
       writes after the COPY_WR request (staged line).
   * - (b)
     - codec
     - Training and traffic with one dead lane; two dead lanes fail the
       training.
   * - (c), M3
     - sparing
     - A copy held behind a patrol of its spare line and a patrol held behind
       a copy of its line; every allocation is checked against the live
       entries of its line.
   * - (d), M4
     - sparing
     - Patrol over two-device lines: no SCRUB_WR, a type-2 record, the line
       still reads status 2, and a demand write clears it.
   * - (e), M5, M6
     - sparing
     - Core reset with copy entries before COPY_RD, before COPY_DONE is
       taken, re-armed after the ACK and with RETIRED untaken, and one line
       retired out of order; all read back on F (or S) with their newest
       data; the copy restarted without the retired line, and a copy read of
       a moved line fails the run.
   * - D5
     - sparing
     - A lane reset at the edge of a copy read. Each read that completes
       without a burst is followed by a further COPY_RD of its entry and
       by no COPY_WR, and it leaves one record of type 3. Every spare line
       equals F without poison at RETIRED and on a read back from S.
   * - D2
     - codec
     - A TRAIN whose burst arrives for RL 12 fails, with ``READ_LATENCY`` 0
       and the training_fail interrupt. Trainings for RL 6 and 11 are
       accepted with that RL, and reads at each decode.
   * - M7
     - sparing
     - A corrected patrol line written by demand after its SCRUB_WR request
       and before the answer; the writeback carries the demand data.

Results
=======

All twelve runs pass on the RTL of commit 91c6df7, in Verilator 5.046 (the
sign-off bench check) and in the simulator, and the phase runs give the same
signature in both. The figures below come from the Verilator runs. The
sparing run's cycle count is that of the run with ``+untrained_writes`` on
the RTL of e1d7069 (see D4 in the sparing run).

.. list-table::
   :header-rows: 1
   :widths: 48 16 36

   * - run
     - core cycles
     - figures
   * - ``+test=workload +seed=1``
     - 2,501
     - read_bits_per_cycle 512, read latency 8.661 ns
   * - ``+test=phase +phase=K +seed=1``, K = 0 to 7
     - 1,261 each
     - the same signature in all eight, read latency 8.09 to 8.78 ns
       (9 cycles against 14)
   * - ``+test=reset +seed=3 ...``
     - 7,707
     -
   * - ``+test=codec +seed=2``
     - 5,385
     -
   * - ``+test=sparing +seed=4 +untrained_writes``
     - 11,813
     - demand rates below; D4 below

The read latency runs from the time the latest lane's word of beat 0 is on
its pin (0.2 ns after its lane edge) to the core edge that drives
``fe_rd_valid``.

The demand rates of the sparing run are the same on both subchannels:

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - window
     - cycles
     - writes per cycle
     - reads per cycle
     - write beats taken / offered
   * - no entry on the lines
     - 120
     - 0.333
     - 0.167
     - 73 / 119
   * - every write hits a copy entry
     - 164
     - 0.244
     - 0.122
     - 72 / 164

Without hits the 60 descriptors leave at the full rate of one per two edges.
With every write hitting an entry, the later release of each line (n+RL+5
at RL 8 or 9 against n+9) holds ``fe_wr_ready`` low for more than half of
the offered beats, and writes and reads both slow to about 73% of the full
rate. Reads wait only behind the writes in the front end's own order. Both
windows reach the 4 lines of the queue.

The twelve runs take about 37,500 core cycles, 15 s together in Verilator
when it is built as the sign-off builds it (functions split, ``-O1``), in
the sign-off's bench check on the RTL of e1d7069 with the bench of
d60aa0f. With Verilator's default ``-Os`` the same runs take about five
times as long, almost all of it in ``write_path``.

D4 in the sparing run
---------------------

The sparing run ends with the D4 case, once per subchannel. On the RTL of
e1d7069 with the bench of d60aa0f it passes in the sign-off's bench check
and in the simulator, and the two D4 parts add 1,145 cycles to the run. In
the seed 4 run the copy read of the line is sampled at edge 10,748 on
subchannel 0, the lane reset starts in that cycle, and the four writes are
sampled at edges 10,754, 10,756, 10,758 and 10,760, all at READ_LATENCY 0.
The table gives the line buffer's ports of subchannel 0 in the same run on
both RTL versions, printed by a probe in a scratch copy of the bench in the
simulator:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - event
     - e1d7069
     - fcab5db (release 1.1)
   * - fills of the four copy reads in flight
     - 10,751.5 to 10,762.5 ns
     - 10,751.5 to 10,762.5 ns
   * - redirects of the eight write beats
     - 10,764.5 to 10,771.5 ns, after the last fill
     - 10,759.5 to 10,766.5 ns
   * - ``fill_redirect_apart``
     - never fires
     - fires at 10,759.5, 10,761.5 and 10,762.5 ns (simulator); stops the
       Verilator run at 10,760 ns
   * - run
     - ``BENCH PASS`` after 11,813 cycles
     - fails

The Verilator run on fcab5db ends with::

   [10760000] %Error: line_buffer.sv:198: Assertion failed in scrb_tb.dut.u_tracker.g_buffer[0].u_line_buffer.fill_redirect_apart: 'assert' failed.

On fcab5db only the line buffer's check catches the case. Every redirect
that meets a fill there meets the fill of a copy read whose burst the lane
reset removed (status 3), and those entries read their lines again after
the training, when F already holds the writes. The simulator does not stop
on a failed assertion, and there the check fires again on subchannel 1
(11,331.5, 11,333.5 and 11,334.5 ns), but the run on fcab5db reaches
``BENCH PASS``, so its copies, spare lines and read backs are correct. The
sign-off's bench check fails the run for the assertion alone.

The writes after the fills test the other side of the fix. With no read
left in flight and no TRAIN pending, a redirect sampled at READ_LATENCY 0
must go at once, or its write line stays held and the front end cannot
send the next data write. On the bench of 8c6138a, which ran the D4 case on
subchannel 0 only and had no such writes, the sign-off's mutants check
kept mutant 19 (``fill_busy`` of subchannel 1 stuck at 1 in the write
path's ``reads_pending``), which holds every such redirect until the next
training. The run now catches it. With that hold planted by hand on
subchannel 1 the simulator run stops at 11,480.6 ns with ``subchannel 1: 0
of 12 writes after the fills sent, 0 hit the copy entry``.

Each of these faults, planted one at a time in a copy of the RTL, failed the
run named: the poison byte 0xA4 instead of 0xA5 (codec, sparing), one credit
short in the reload (workload), no re-arm of a copy entry hit after its write
(sparing), the retired-row map ignored on subchannel 1 (sparing), stray
beats not counted (codec), the write-data slot of a hit released without
waiting for its redirect (sparing, by the write-queue check), and the lane
valids of an untrained subchannel let through (reset, ``STRAY_COUNT``).

Equivalence
===========

The sign-off compares the final netlist with the RTL register by register in
functional mode, with ``scan_en`` and ``scan_mode`` held at 0. In run 011 it
proved 76,565 of the 76,736 compare points. The other 171 were left undecided
by the proof and rest on 20,000 random cycles only, so the RTL check of that
run is not a full proof. In runs 013 and 014, on the RTL frozen at 91c6df7
and one layout, it left 165 of 76,808 points so, of the same kinds. The
check's point list of run 011 names its 171:

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - registers
     - points
     - logic in front
   * - ``syndrome1_q[7:2]`` of every decoder
       (``g_subchannel[0..1].u_read_path.g_codeword[0..3].u_decoder``)
     - 48
     - S1, the alpha-weighted sum of the ten symbols
   * - ``g_subchannel[0].u_write_path.phy_data[319:256]``, all bits but 296
     - 62
     - the encoder's check symbols c8 (bits 256 to 287) and c9 (288 to 319)
       of the four codewords
   * - ``g_subchannel[1].u_write_path.phy_data[319:256]``, all bits but 288,
       296 and 311
     - 61
     - the same

Only 48 of the 171 points are syndrome registers. ``syndrome0_q`` and
``syndrome1_q[1:0]`` were proved, as were the five check-symbol bits left out
above.

Every open point is a wide XOR of register bits in both designs (a fixed
linear map over GF(2) of the symbols or of the 64 data bits). The likely cause
is that synthesis ordered the two XOR trees differently. A SAT sweep then
finds no inner point that the two share, and a resolution proof that two
parity trees agree grows exponentially with their width, so the proof ends at
its conflict limit (3,000 conflicts a point in run 011).

Register names
--------------

The check pairs registers by name. Synthesis names each element of a
register array apart, while the check's RTL reader takes an array of two or
more unpacked dimensions as a memory and names each bit by the first index
and one count over the rest. The synthesis script therefore renames the
flip-flops of such arrays (the error log's ``counter`` and ``queue``, the
tracker's ``delay_slot`` and ``stage_owner``: 1,744 bits) to the reader's
names (Tools, Steps). Release 2.2's first layout lacked that step and failed
the check at both grades with those 1,744 registers unpaired (runs 029 and
030). In run 031 the check passes at both grades, with 172 of 77,242 points
resting on random cycles, all of the kinds above.

Separate proof
--------------

A first attempt, on run 011, read the final netlist in Yosys and was to pair
the registers with the RTL's and prove each point as a combinational miter.
The RTL did not elaborate there (Yosys's SystemVerilog front end stopped on
an internal assertion with the kit's cells as black boxes), so no point was
proved that way.

The project's own equivalence proof, which the landing checks run on the
placed netlist (``make equiv``), was then run on the routed layout's final
netlist (``make equiv-final``; the tool and its settings are listed in Tools,
Steps). It proves the whole netlist against the RTL in one sequential proof
from reset, in functional mode (``scan_en`` and
``scan_mode`` held at 0, ``scan_out`` left out of both sides), with the
registers free rather than paired by name: the 1,300 outputs and the 1,826
pins of the ten SRAM macros are compared, and the proof's certificate is
checked. On the final database of run 014 (the release build; its DEF and
netlist equal run 013's, layout sha1 4ee36322e99e) it ended EQUIVALENT in
23 s. The 169,665 instances that it left out of the netlist are the fill,
decap and tap cells (275,535 components less 105,860 standard cells and the
ten macros). The 165 points that the sign-off's check leaves to random
cycles are inside this proof, since any difference at those registers that
reaches an output or a macro pin would be a difference of the whole.

The same proof was run on two bad inputs, each a copy of that database with
one gate swapped:

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - swapped gate
     - verdict
     - proof time
   * - the XOR gate in front of
       ``g_subchannel[0].u_read_path.g_codeword[0].u_decoder.syndrome1_q[4]``
       made an XNOR (``make equiv-final-bad``,
       ``tests/cases/equiv_xor_swap.tcl``)
     - INCONCLUSIVE (exit 2) at the wall budget, 15 points named as
       differing, no counterexample
     - 2,992 s, run 014's layout
   * - the NOR2 in front of ``u_tracker.fe_req_valid[0]`` (cell
       ``_138356_``) made a NAND2 (``make equiv-final-bad-gate``,
       ``tests/cases/equiv_gate_swap.tcl``)
     - NOT EQUIVALENT (exit 1), a counterexample of 14 frames from reset
       that ends with ``fe_req_valid[0]`` differing
     - 386 s, run 014's layout, three threads

The XOR case stays a known weakness. The proof does not pass a broken parity
tree, but the equivalence checker does not find that fault by itself and
gives no counterexample. Outside the parity trees it does: the swapped gate
in the tracker's request port is refuted with a trace. The target of that
case passes only on NOT EQUIVALENT with a counterexample in the checker's
report, so an undecided proof or a crash fails it.

``make signoff`` runs this proof after the project's own checks, and a
failed or undecided proof fails ``make signoff``. The release 1.0 sign-off
came before that change and did not run it. Rerun on run 014's layout with
three threads, the proof ended EQUIVALENT in 25 s (45 s for the whole
target). The landing checks do not run it, since it needs the routed layout.
The sign-off's own RTL check is unchanged and still notes the 165 points as
resting on random cycles, and that note stands in its report.

Planted faults
==============

The faults that the sign-off plants, one at a time in a copy of the project,
are listed under ``[[fault]]`` in the sign-off configuration, each with the
item that it must fail. We ran each one by hand in a scratch copy with the
target check alone (``--only``), on the layout of run 011 for the crossings:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - fault
     - failed item
     - check time
   * - the tracker's line compare skips entry 0
     - bench, run ``test=sparing,seed=4`` (a write beat differs)
     - 165 s
   * - the elastic buffer drops its lap check
     - bench, runs ``test=phase`` K = 0 to 7 (lane error not raised)
     - 167 s
   * - a synchronizer with one stage
     - crossings, ``synchroniser/g_lane[*].u_eb_read.read_gray``
     - 18 s synthesis, 214 s check
   * - the hold-only false path of the buffer entries widened to setup
     - own buffer-read check, every lane at SS and FF (no path left)
     - 349 s

The sign-off's faults check, run on the first three entries with one
thread, passed all three in 1136 s. Each fault failed the item listed above,
and the clean copy passed bench and crossings. The fourth entry is an own
command and was added after that run, so it has only been run by hand.

Since the sparing run carries the D4 part, the tracker fault's item is now
``bench:run/test=sparing,seed=4,untrained_writes``. The faults check on
the RTL of e1d7069 with the bench of d60aa0f, six threads, passed all four
entries in 637 s. The tracker fault failed the sparing run at 2,015.7 ns
(a write beat of subchannel 1 differs), before its D4 part, and the
lap-check fault failed the phase runs. The clean copy passed bench (37
items), crossings (9 items) and the buffer read (42 items). Crossings and
the buffer read used the synthesised netlist and the final DEF and netlist
that the build held for that run (DEF sha1 ed15af2ba25f), not a layout of
e1d7069.

The synchronizer fault is resynthesised (which takes under half a minute)
and linked without a layout, because crossings read the final netlist. The
same build without the patch passes all 11 items of crossings (198 s), so
the failure comes from the fault and not from the missing layout.

The widened false path removes the 500 ps bound on the entry read, a real
path. The sign-off's exceptions check only asks that an exception matches
paths and is no blanket, so we hold this fault to the project's buffer-read
check, on the layout and parasitics of run 011, where it passed at 436.9 ps.
The sign-off's constrained check should also see the lost bound, but the
timing group takes over an hour on this layout and was not run for it.

A write pointer that crosses in binary is not planted. Crossings check the
synchronizer's structure and not Gray coding, and a binary pointer that is
decoded consistently behaves the same in the zero-delay bench, so we know of
no check that would catch it. It was not run.

Known misses
============

- The bench cannot see the buffer macros, so R1 is shown by data only, not
  by the absence of two accesses in one edge.
- In release 2.0's bench the PHY's lead can only be moved later than its
  own delay allows, so RL 4 is not reached. The codec run trains at RL 6, 8
  or 9, 11 and 12 (failed), and every other run at RL 8 or 9. The training
  test patch reaches RL 2, 3 and 4 in every phase run (Test patches).
- Copies cover at most 40 lines per subchannel, not a whole rank, and the
  tracker is filled by one copy of 28 lines.
- The sign-off bench may not override the block's parameters, so it runs
  ``EB_DEPTH`` 6 only. ``scripts/eb_depth_runs.sh`` builds a copy of the
  bench that hands another depth to the block and runs the twelve runs of
  the design description. At depth 4 the reset run fails (below).
- The random start state comes from Verilator's runtime options in the reset
  run only. Of seeds 1 to 12 (``+test=reset +seed=N +verilator+rand+reset+2
  +verilator+seed+N``), all twelve pass with the RTL frozen at 91c6df7 and
  the bench of 38baa17 (the Verilator build of the landing checks). Before
  the RTL held its assertions off until reset, seeds 4, 6, 7, 9 and 12
  stopped at 1 ns on them, and seeds 2 and 11 stopped on the bench's own
  check of ``mgmt_ack`` before the mgmt reset had acted. Only seed 3 is a
  listed run.
- In scan mode the bench shows the core, mgmt and lane roots on
  ``scan_clk`` and the core out of reset at once. It cannot show that a
  lane's or the lane copy's synchronizer holds its domain out of reset from
  the first ``scan_clk`` edge, because the first start of the read pointers
  comes later and aligns every lane again. Shifting the chains is not run at
  RTL, since they are inserted in layout.
- The pointer synchronizers' value after reset is not run (see Surviving
  mutants).
- D4 is caught on release 1.1's RTL by the line buffer's
  ``fill_redirect_apart`` check, not by data (see D4 in the sparing run).
  The mutants check simulates the RTL without assertions, so a mutant that
  removes the new hold, as release 1.1 had it, would survive there. A
  hold that never releases is caught (mutant 19). In a scratch
  variant of the run in the simulator we also wrote to the line of the
  first copy read, whose burst arrived before the lane reset. On fcab5db
  its redirects met fills too, but the line already stood in the copy
  staging register, where demand beats overwrite it directly, so the copy
  still carried the newest data. A loss at the ports would need a line
  filled with its burst, not yet staged, whose redirect meets another
  read's fill. The run does not build that case.
- ``DRIFT_WARN`` is polled, so the bench does not show that it rises before
  the lap error, only that it rises.
- Counter saturation is not checked. An error counter saturates after
  65,535 corrected lines, at least 131,070 edges, about 36 s of bench time
  against the 40 s that all twelve runs may take together. Release 2.0's
  bench also leaves ``STRAY_COUNT`` saturation, ``PATROL_START`` taking
  effect at the next enable and ``LANE_OFFSET`` writes unchecked; the
  training test patch checks them, and each of its checks failed once on a
  fault planted by hand in a copy of the patched RTL (saturation removed:
  ``STRAY_COUNT`` read 00450040; the patrol position loaded on any
  ``PATROL_START`` write: a patrol read of c4001950 where c4001907 was
  due; no pointer stall on a ``LANE_OFFSET`` write: status 0 where 1 was
  due).
- Counters are not corrected for a read that a lane reset turns to status
  3, so the runs with lane resets do not read ``ERR_COUNT``.
- The record cycle field is checked within a window around its event, not to
  the cycle. Records of reads that met a lane reset are checked for type and
  line only.
- The sparing run copies with the source rank equal to the spare rank, which
  the interface specification neither allows nor forbids. It is the only
  way the bench reaches tracker entry 6 of subchannel 1 through a copy.

Elastic buffer depth 4
======================

We ran the twelve runs with ``EB_DEPTH`` 4 (``scripts/eb_depth_runs.sh 4``,
same seeds, phases and drift profile) and compared them with the sign-off
bench at depth 6. Eleven pass. The eight phase runs give the same signature
(71ce086e) and no lane overflow at both depths, so the corrected data are
identical. The read latency from the lane pin is one cycle shorter at depth
4 (7 to 8 cycles against 8 to 9).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - run
     - depth 6
     - depth 4
     - note
   * - workload, codec, sparing
     - pass
     - pass
     -
   * - phase 0 to 7
     - pass
     - pass
     - overflow 0, signature 71ce086e at both depths
   * - reset, seed 3
     - pass
     - fail
     - subchannel 0 does not train after a lane reset in the cycles of a
       read (``STATUS`` 2 at 1026.3 ns)

The lanes of the reset run have random phases (no ``+phase``) and were not
shifted, so the failure is one of training after a lane reset, not of drift
past the window edge. The bench cannot see the buffer distance. The log
lines are kept in ``runs/eb4-drift.log``. Depth 4 is a known miss until the
cause is found.

Surviving mutants
=================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic. On the bench before the scan-mode section three of them
survived, numbered 9, 12 and 94 in the check's list. With the scan-mode
section the check catches 29 of 30 (96.7%) and 19 of 20 control mutants
(95%, one more proved equivalent and replaced), so 12 is now caught, by the
reset run (``LANE_ERROR`` reads 00000002). The figures come from a mutants
run of the sign-off on the bench before D4 became a listed run (627 s). On
the RTL of e1d7069 the draw also takes mutant 19, in the write path's new
hold. With the bench of d60aa0f the check catches 29 of 30 (96.7%) and 19
of 20 control mutants (95%, one more proved equivalent and replaced), in
534 s, and 19 is caught by the sparing run (see D4 in the sparing run). Two
survive, and we see no port at which the bench could catch them:

- 9: the first flop of lane 10's write-pointer synchronizer takes bit 0 of
  the synchronizer's reset multiplexer inverted. In reset it therefore holds
  0001, where the interface specification (Resets, Scan mode and
  synchronizer values) gives 0000. In reset the core read side takes no
  word, and the synchronizer shows the pointer's own value from the second
  edge after the release, six edges before the first start, so the reset
  value never reaches a port. The inverted bit also stays after reset and
  puts lane 10's synchronized count one entry off. That moves lane 10's read
  pointer by one entry at each start, which the training's lane offsets
  absorb, and its distance estimate by one, which shows only in
  ``DRIFT_WARN[10]``. The bench judges ``DRIFT_WARN`` only for the lanes
  that it moves, because in a clean run the wander also moves a lane's
  estimate by one when the lane's edge lies near a core edge.
- 94: the ``scan_mode`` term of lane 14's lane-side reset synchronizer is
  stuck at 0, so the lane's pin register, write pointer, read-pointer
  synchronizer and overflow level are never reset. At a lane reset the core
  read side restarts from the synchronized write count at r+8, whatever the
  count is, and the words written during the reset are overwritten within
  six lane cycles, before the read side reads. The overflow level is
  ignored until the pointers have settled after a start, and a lane of an
  untrained subchannel is never valid. From a random start the write
  pointer returns to its range within one lap, long before r+8.

At the DDR5-8800 period the same draw leaves a third survivor (run 023,
``signoff/scrb_8800.toml``, bench clock 0.908 ns): 104, in the tracker's
count of redirects not yet in the slot (``rtl/tracker.sv`` line 685, the
value that the entry's ``entry_pending`` takes stuck at 0), so an entry
counts no pending redirect. The check then catches 29 of 30 and 18 of 20
control mutants (90%), within the bars. At 1000 ps the bench catches 104
(run 023, ``signoff/scrb.toml``: survivors 9 and 94 only). Which run
catches it at 1000 ps, and why that run misses it at 0.908 ns, was not
traced. The bench is locked, so no run has been added for it; it stays a
known miss of release 2.0 at the DDR5-8800 grade.

The training test patch catches it at both periods. We planted the
stuck-at-0 on ``entry_pending`` of each of the 24 tracker entries in turn,
in a copy of the patched RTL run without assertions as the mutants check
runs it. Release 2.0's bench caught entries 0 to 3, 11, 16 and 17 at
1000 ps and entries 0, 1, 3, 4, 11, 16, 17 and 22 at 0.908 ns; entry 2
is the only one caught at 1000 ps alone, so mutant 104 is most likely
entry 2's. It shows only when a demand write lands after the entry's fill
and the entry stages its line between the write's own PHY beats (n+9) and
the redirect (n+RL+5), and at 0.908 ns no random write of the sparing run
met that window for entry 2. The patch's sparing run writes three edges
after the copy read of every entry, with the reads answered one line at a
time, and catches all 24 entries at both periods (entry 2 at 0.908 ns:
"write beat 1 of line 0d8000a01 (op 5) differs"), and all 24 planted at
once.

The sign-off's draw on release 2.1's patched sources (run 027) numbers
release 2.0's 104 as 103 and 94 as 93, since the patched ``deskew`` moves
the draw by one. At DDR5-8800 it catches 30 of 30 and 19 of 20 control
mutants: 103 by the sparing run, 9 by the phase 2 run, and 93 survives, for
the reason given for 94 above. Why the patched phase run catches 9 was not
traced. At DDR5-8000 the draw gives the same: 30 of 30 and 19 of 20, survivor 93.

The draw on release 2.2's sources (runs 029 and 031) is the same at both grades: 30
of 30 and 19 of 20 control mutants, one more control mutant proved
equivalent, and 93 survives. No drawn mutant falls in the lines of
``rtl_late_read_order.patch``, so the planted fault ``late_read_not_held``
stands for them: the sparing run catches it in both grades' faults check.
