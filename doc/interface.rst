=======================================
Firethorn-SCRB interface specification
=======================================

``scrb`` is the read, write, patrol-scrub and sparing datapath of one
DDR5 channel. It takes the read data of two 40-bit subchannels from the
PHY on twenty lane clocks, aligns the ten lanes of each subchannel, corrects
every codeword with a Reed-Solomon chipkill code and returns the corrected line
to the channel's front end. It encodes the front end's write data for the PHY.
It also reads, corrects and writes back lines on its own (patrol), and copies
lines from a failing rank to a spare rank under live traffic (sparing). The
front end schedules every DRAM command, so the block asks for its own accesses
by request, and the front end answers each of them with a descriptor.

The block is one flat SystemVerilog module, ``scrb``, with core_clk at
1.0 GHz for DDR5-8000 or 1.1 GHz for DDR5-8800 (see `Clocks`_). This
document gives what is seen at its ports and registers. The implementation
plan gives the design behind it.

Parameters and constants
========================

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - name
     - value
     - meaning
   * - ``EB_DEPTH``
     - 6
     - elastic-buffer entries per lane, a parameter that takes 4, 6 or 8 (even only)
   * - CMD_CREDITS
     - 16
     - descriptor credits per subchannel, the depth of its descriptor queue
   * - request credits
     - at most 15
     - outstanding block requests per subchannel, granted by the front end
   * - WR_LAT
     - 8
     - edges from a write-type descriptor to beat 0 on ``phy_wr_data``
   * - F_OFF
     - 4
     - edges from a beat's capture to its write into a buffer slot
   * - RL
     - 4 to 11
     - read latency in edges, from a read-type descriptor to beat 0 in the
       capture registers. Training measures it and ``READ_LATENCY`` holds it
       (0 while untrained). The front end's lead keeps it in this range.
       Training fails outside it (release 2.0: only above 11)
   * - START
     - 3, or 2 at ``EB_DEPTH`` 4
     - distance estimate of every lane after a start of the read pointers
   * - MAX_HOLD
     - ``EB_DEPTH`` - 1 - START
     - largest lane offset, 1, 2 and 4 at depths 4, 6 and 8
   * - tracker entries
     - 24
     - shared by both subchannels
   * - write-data queue
     - 4 lines
     - per subchannel, 8 beats
   * - redirect queue
     - 8 hits
     - per subchannel, demand writes waiting to be copied into a tracker slot
   * - training window
     - edges n+2 to n+63
     - for a TRAIN sampled at edge n, whose queue entry is released at n+73
   * - minimum reset
     - 32 ns
     - every reset input, see `Resets`_

Cycle convention
================

An edge is a rising edge of core_clk, and edges are numbered n, n+1 and so on.
An input "at edge n" is sampled at edge n. An output "at edge n" is driven from
a register updated at edge n, so the outside samples it at edge n+1. All
timing in this document is counted in these edges unless a lane_clk or
mgmt_clk cycle is named.

A read-type descriptor is RD, PATROL_RD, COPY_RD or TRAIN. A write-type
descriptor is WR, SCRUB_WR or COPY_WR. A descriptor sampled at edge n uses
bus beats n and n+1, and beat k of its line belongs to bus beat n+k.

Clocks
======

The block comes in two speed grades, which differ only in the period of
core_clk and of the lane clocks. The RTL, every cycle count of this document
and the demand read latency of 14 core cycles are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - grade
     - core_clk and lane_clk period
     - corrected data per core cycle
     - throughput per channel
   * - DDR5-8000
     - 1.000 ns (1.0 GHz)
     - 512 bits
     - 64 GB/s
   * - DDR5-8800
     - 0.909 ns (1.1 GHz)
     - 512 bits
     - 70.4 GB/s

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - clock
     - period
     - use
   * - ``core_clk``
     - 1.000 ns, or 0.909 ns at DDR5-8800
     - most registers and all ten SRAMs
   * - ``lane_clk[19:0]``
     - the same as core_clk
     - lane i receives PHY read lane i. Each is asynchronous to core_clk and to
       the others, and its phase drifts slowly
   * - ``mgmt_clk``
     - 4.000 ns
     - register port, asynchronous to the others
   * - ``scan_clk``
     - 10 ns
     - scan shift only. Each domain's root selects it while ``scan_mode`` is 1

The PHY keeps every lane_clk running while ``lane_rst_n`` is high. It may stop
a lane_clk while ``lane_rst_n`` is low.

Ports
=====

Subchannel s owns slice s of every per-subchannel bus, for example
``fe_cmd_addr[32s+31:32s]`` or ``fe_rd_status[2s+1:2s]``. Lane i of the PHY is
device i mod 10 of subchannel i / 10. Devices 0 to 7 carry data and devices 8
and 9 carry check symbols.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 14 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``lane_clk``
     - in
     - 20
     -
     - lane clocks
   * - ``mgmt_clk``
     - in
     - 1
     -
     - register-port clock
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``lane_rst_n``
     - in
     - 1
     - async
     - reset of all twenty lanes and of their core read side, active low
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - reset of the mgmt half of the register bridge, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects scan_clk at every domain root, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the chains, 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - scan_clk
     - chain inputs, chain c starts at ``scan_in[c]``
   * - ``scan_out``
     - out
     - 24
     - scan_clk
     - chain outputs, tied low in the RTL and connected by scan insertion

PHY
---

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 14 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``phy_rd_data``
     - in
     - 640
     - lane_clk[i]
     - lane i at [32i+31:32i]. Byte k of a lane word is that device's symbol
       of codeword k of the beat
   * - ``phy_rd_valid``
     - in
     - 20
     - lane_clk[i]
     - lane word valid
   * - ``phy_wr_data``
     - out
     - 640
     - core_clk
     - lane i at [32i+31:32i], laid out as ``phy_rd_data``
   * - ``phy_wr_en``
     - out
     - 2
     - core_clk
     - a beat of subchannel s is on its ten lanes of ``phy_wr_data``

Front end
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning (all on core_clk)
   * - ``fe_rd_data``
     - out
     - 512
     - corrected read data, device-major. Bit 256s+32d+8k+b is bit b of
       codeword k, device d, subchannel s
   * - ``fe_rd_valid``
     - out
     - 2
     - a read-return beat, with no ready
   * - ``fe_rd_tag``
     - out
     - 16
     - 8 per subchannel, the tag of the descriptor that the beat answers
   * - ``fe_rd_status``
     - out
     - 4
     - 2 per subchannel, the line's status (table in `Read returns`_)
   * - ``fe_wr_data``
     - in
     - 512
     - demand write data, laid out as ``fe_rd_data``
   * - ``fe_wr_valid``
     - in
     - 2
     - a write-data beat is offered
   * - ``fe_wr_ready``
     - out
     - 2
     - the write-data queue takes the offered beat
   * - ``fe_cmd_valid``
     - in
     - 2
     - a descriptor
   * - ``fe_cmd_op``
     - in
     - 6
     - 3 per subchannel, table in `Descriptors`_
   * - ``fe_cmd_addr``
     - in
     - 64
     - 32 per subchannel, line address {rank[1:0], bank[4:0], row[17:0], column[6:0]}
   * - ``fe_cmd_tag``
     - in
     - 16
     - 8 per subchannel. For an answer to a block request, [5:0] carries the request id
   * - ``fe_cmd_credit``
     - out
     - 2
     - a one-edge pulse returns one descriptor credit
   * - ``fe_req_valid``
     - out
     - 2
     - a request of the block
   * - ``fe_req_op``
     - out
     - 6
     - 3 per subchannel, table in `Requests`_
   * - ``fe_req_addr``
     - out
     - 64
     - 32 per subchannel, line address
   * - ``fe_req_id``
     - out
     - 12
     - 6 per subchannel, the tracker entry number (0 to 23)
   * - ``fe_req_credit``
     - in
     - 2
     - a one-edge pulse grants one request credit
   * - ``fe_ready``
     - out
     - 1
     - the core logic is out of reset and its credits are being returned

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning (all on mgmt_clk)
   * - ``mgmt_req``
     - in
     - 1
     - level. Raised with ``mgmt_addr``, ``mgmt_we`` and ``mgmt_wdata`` and
       held with them until the cycle after ``mgmt_ack``
   * - ``mgmt_we``
     - in
     - 1
     - 1 for a write
   * - ``mgmt_addr``
     - in
     - 16
     - word address, table in `Registers`_
   * - ``mgmt_wdata``
     - in
     - 32
     - write data
   * - ``mgmt_ack``
     - out
     - 1
     - high for one mgmt_clk cycle per access
   * - ``mgmt_err``
     - out
     - 1
     - valid with ``mgmt_ack``. 1 for an unmapped address or while the core is in reset
   * - ``mgmt_rdata``
     - out
     - 32
     - valid with ``mgmt_ack``
   * - ``mgmt_irq``
     - out
     - 1
     - level, the OR of ``IRQ_STATUS & IRQ_ENABLE``

Descriptors
===========

The front end sends one descriptor per DRAM column command, in DRAM issue
order, on ``fe_cmd_*``. It also answers each block request with a descriptor of
the same kind.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 68

   * - op
     - name
     - bus beats
     - meaning
   * - 0
     - RD
     - 2
     - demand read. The line returns on ``fe_rd`` with ``fe_cmd_tag``
   * - 1
     - WR
     - 2
     - demand write of the oldest complete line in the write-data queue
   * - 2
     - PATROL_RD
     - 2
     - answers a PATROL_RD request. tag[5:0] is the id
   * - 3
     - SCRUB_WR
     - 2
     - answers a SCRUB_WR request (writeback of a corrected line)
   * - 4
     - COPY_RD
     - 2
     - answers a COPY_RD request, a read of F:L
   * - 5
     - COPY_WR
     - 2
     - answers a COPY_WR request, a write of S:L
   * - 6
     - ACK
     - none
     - answers COPY_DONE(L) once the front end routes L to S. Address F:L, tag[5:0] is the id
   * - 7
     - TRAIN
     - 2
     - training burst of one subchannel

For ops 2 to 6, ``fe_cmd_tag[7:6]`` is ignored. ACK moves no data, but it
counts as a descriptor for the spacing rule and for credits.

Requests
========

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 68

   * - op
     - name
     - address
     - answered by
   * - 0
     - PATROL_RD
     - R:L
     - a PATROL_RD descriptor
   * - 1
     - SCRUB_WR
     - R:L
     - a SCRUB_WR descriptor
   * - 2
     - COPY_RD
     - F:L
     - a COPY_RD descriptor
   * - 3
     - COPY_WR
     - S:L
     - a COPY_WR descriptor
   * - 4
     - COPY_DONE
     - F:L
     - an ACK descriptor, sent after the front end has routed L to S
   * - 5
     - RETIRED
     - F:L
     - nothing. The front end releases the accesses of L that it holds

Here L is a line {bank, row, column}, R the patrol's rank, F the failing rank
(``COPY_SRC_RANK``) and S the spare rank (``COPY_DST_RANK``).

A request driven at edge t uses one request credit. A subchannel sends at most
one request per edge. The order among entries is the block's choice. For one
entry the requests follow its life: the read, then the write, then for a copy
COPY_DONE, further COPY_WR requests if the entry is written again, and
RETIRED. A copy read that completes with status 3 is followed by a further
COPY_RD of the same entry before any COPY_WR. COPY_DONE(F:L) is driven no earlier than edge m+9 for the COPY_WR
sampled at edge m, the edge at which beat 1 of that COPY_WR is on
``phy_wr_data``. RETIRED(F:L) is driven no earlier than three edges after the
ACK and nine edges after the last COPY_WR of the entry, and only once every
redirect into the entry has been written.

The front end answers requests in any order and interleaves the answers with
demand descriptors as it schedules them.

Credits and fe_ready
====================

Descriptor credits
  The block returns one credit per edge at most on ``fe_cmd_credit[s]``. It
  owes one credit for each descriptor whose queue entry has been released and
  16 after each core reset. Entries are released in descriptor order, each no
  earlier than edge n+RL+2 for a read, n+10 for a write-type descriptor (its
  beat 1 has left for the PHY), n+3 for an ACK and n+73 for a TRAIN. An entry
  behind an older one waits for the older one's release, so a write queued
  behind a read is released after that read. The pulse for a release comes at
  the next edge at the earliest, and owed credits queue up, so a pulse can
  come later.

Request credits
  The front end grants them by pulses on ``fe_req_credit[s]``, at most 15
  outstanding per subchannel. A pulse sampled at edge t can be used by a
  request driven at edge t+1.

fe_ready
  ``fe_ready`` falls at the first edge that samples ``core_rst_n`` low. It
  rises at the third or fourth edge after ``core_rst_n`` returns high, and from the next
  edge the block pulses ``fe_cmd_credit[s]`` 16 times, one per edge, on both
  subchannels. On seeing ``fe_ready`` high the front end grants its request
  credits. While ``fe_ready`` is low the front end sends nothing, discards the
  block's requests that it holds, zeroes both credit counts, and routes every
  line whose RETIRED it has not processed back to its failing rank F, which
  still holds the newest data, releasing the accesses of those lines there.

Read returns
============

A read-type descriptor other than TRAIN sampled at edge n expects beat 0 of
its line in the subchannel's capture registers at edge n+RL and beat 1 at
n+RL+1. RL is the subchannel's ``READ_LATENCY`` when the descriptor was
sampled. A later change of ``READ_LATENCY``, by a lane reset, a TRAIN or a
register write, does not move a read that is already in flight.

A read sampled while ``READ_LATENCY`` is 0 completes with status 3 as soon
as the queue reaches it and every redirect of a WR sampled before it has
been written (see `Redirects`_). After a lane reset that can be as late as
edge n'+RL'+5 for a WR sampled at edge n' with the old RL'. The one exception
is a read sampled while a TRAIN of the subchannel is pending: it waits, and
takes the trained RL once that is published.

Beat acceptance
  A lane is valid in a beat when the subchannel is trained, its captured word
  is valid with the right lap and the lane is not listed in ``LANE_MISSING``.
  A beat is accepted when at least nine of its ten lanes are valid. A lane
  that is not valid in an accepted beat enters the decoders as zero symbols,
  so one missing device is corrected like any other single-device error.

No burst
  If fewer than nine lanes are valid in either beat, the line completes with
  status 3 and all-zero data.

Untrained lanes
  No lane is valid while ``STATUS.trained`` of the subchannel is 0, which is
  the case after a core or lane reset, from the start of a training until its
  result is published, and after a failed training. A word that arrives then
  is neither decoded nor counted as a stray. A read in flight at a lane reset
  completes at its expected edges. A beat captured before the core read side
  is reset is decoded as usual, with a lane that the reset has already
  cleared counted as not valid. A later beat finds no valid lane, so the read
  completes with status 3.

Stray beats
  A captured beat with any lane valid at an edge where no beat is expected is
  dropped, except at edges n+1 to n+72 of a TRAIN sampled at edge n. Each
  such edge adds one to that subchannel's
  ``STRAY_COUNT`` and sets ``IRQ_STATUS.stray_beat``.

Status
  A line's status is the worst over its eight codewords.

  .. list-table::
     :header-rows: 1
     :widths: 10 20 70

     * - status
       - name
       - data returned
     * - 0
       - clean
       - the received data
     * - 1
       - corrected
       - the corrected data. At least one codeword was corrected and none was uncorrectable
     * - 2
       - uncorrectable
       - the received data symbols, uncorrected, with an invalid lane as zero.
         The line is poisoned
     * - 3
       - no burst
       - all zero. The line is poisoned

Return timing
  For an RD, ``fe_rd_valid[s]`` is high at edge n+RL+4 with beat 0 and at
  n+RL+5 with beat 1. Both beats carry the RD's tag and the line's status. An
  RD that completes at once returns in the same way, at edges n+6 and n+7 at
  the earliest. PATROL_RD and COPY_RD lines go to the buffer slot of their
  entry instead (see `Tracker`_), and nothing of them appears on ``fe_rd``.
  Because descriptors of one subchannel are at least two edges apart, at most
  one beat of a subchannel is on ``fe_rd`` in any edge.

Latency
  RL and the four edges after capture fix the latency seen by the front end.
  The implementation plan derives the time from the lane pin to ``fe_rd``
  (section "Demand read latency").

Training
========

TRAIN aligns the ten lanes of a subchannel on data and measures RL. The front
end sends TRAIN only while it holds all 16 descriptor credits of that
subchannel, so that no read is in flight, and sends nothing else on the
subchannel until the TRAIN's own credit has come back. The PHY returns the
TRAIN's burst at the same lead as any read burst.

For a TRAIN sampled at edge n on subchannel s:

- At edge n+2 ``READ_LATENCY``, ``STATUS.trained``,
  ``STATUS.training_failed`` and ``LANE_MISSING`` of s are cleared, and the
  read pointers of all ten lanes restart at distance estimate START (see
  `Lane window`_) with every offset cleared. Reads still in flight at that
  edge are lost, which the credit rule above rules out. Shortly after a reset
  the restart waits for the pointers' first start (see below).
- From then on, a lane arrives with the first valid word in its capture
  register that follows an invalid one, the word held at the restart
  included. An arrived lane holds its read pointer until the last lane
  arrives, and the number of edges it holds becomes its ``LANE_OFFSET``.
- Training closes at the first of these edges: all ten lanes have arrived,
  the first lane has been held MAX_HOLD edges, or n+63. A lane whose first
  valid word comes in the closing edge counts as arrived. One that has not
  arrived by then is missing.
- With no lane missing, RL is the edge of the last arrival less n, and
  ``READ_LATENCY`` and ``STATUS.trained`` are set at edge n+RL+1. Every
  capture from that edge on is aligned. Beat 0 of the TRAIN burst itself is
  not.
- With one lane missing, the other lanes give back the edges that they were
  held after the last arrival, the missing lane gets offset 0 and its bit in
  ``LANE_MISSING``, and RL (still the last arrival less n) is published once
  every capture is aligned, no later than edge n+RL+2M+2 with M =
  MAX_HOLD.
- With two or more lanes missing, or with RL below 4 or above 11, the
  training fails. ``READ_LATENCY`` stays 0, every offset returns to 0,
  ``STATUS.trained[s]`` stays 0, ``STATUS.training_failed[s]`` and
  ``IRQ_STATUS.training_fail`` are set, and ``LANE_MISSING`` lists the lanes
  that did not arrive. RL is the last arrival less n here as well, so a
  training with one lane missing also fails outside 4 to 11. With one lane
  missing, a close at n+4 whose arrived lanes were held two edges since the
  last arrival gives RL 2, and fails.

The arrivals of the ten lanes must fall within MAX_HOLD edges of each other.
The restart leaves the lanes up to one cycle apart according to their clock
phases, so a lane-to-lane skew at the PHY of up to MAX_HOLD - 1 cycles is
always accepted. A lane listed in ``LANE_MISSING`` is never valid until the
next training, because its offset is not known.

The PHY's skew is given in ps, so the same skew counts for more cycles at the
faster grade. At ``EB_DEPTH`` 6 the PHY must keep its lane-to-lane skew
within one period, which also keeps every offset at 1 or less (see `Lane
window`_):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - grade
     - PHY lane-to-lane skew, at most
     - MAX_HOLD window (2 edges)
   * - DDR5-8000
     - 1,000 ps
     - 2.0 ns
   * - DDR5-8800
     - 909 ps
     - 1.82 ns

A skew of 950 ps, for example, gives offset 1 at DDR5-8000 but offset 2 at
DDR5-8800, and at depth 6 that lane then has no whole entry of room upwards.

The upper bound of 11 keeps the redirect queue from filling (see
`Redirects`_). Both bounds are those of RL in `Parameters and constants`_,
the range that a ``READ_LATENCY`` write accepts. Release 2.0 does not check
the lower bound in training, so there a training that measures an RL below 4
succeeds (hazard D6 of the design review); release 2.1 fails it as above.

After a core or lane reset, the read pointers start for the first time at
edge r+8, where r is the first core edge after the reset input rises. When
the reset synchronizer takes the release one edge late, this is r+9. A TRAIN
whose restart at n+2 would come before the first start waits for it, the
first start then serves as the TRAIN's restart, and RL still counts from n.
The TRAIN's burst must reach the capture registers at or after the first
start, so a TRAIN sampled at edge r+g needs g + RL of at least 9 (8 if the
synchronizer is known to take the release at r). The lanes of an earlier
burst show no invalid word before their first valid one, or no valid word at
all, so none of them arrives and the training fails rather than align on the
wrong beat. The front end therefore sends no TRAIN before edge r+5, which
meets the bound at every RL of 4 or more. After a core reset the reload of
the 16 credits alone takes longer.

Nothing returns on ``fe_rd`` for a TRAIN. Its queue entry is released at edge
n+73, after every outcome of the training has been published, and the credit
pulse for it follows at n+74 at the earliest. That credit is how the front end
knows that the training has ended. The result stays in ``STATUS``,
``READ_LATENCY`` and ``LANE_MISSING`` for software. After a failed training,
every read of the subchannel completes with status 3 (see `Read returns`_).

A lane reset during a training ends it with the subchannel untrained and
``STATUS.training_failed`` clear, and the TRAIN's credit still returns as
usual.

Writes
======

Write data
  A beat transfers at an edge where ``fe_wr_valid[s]`` and ``fe_wr_ready[s]``
  are both 1. Beats alternate 0 and 1 of a line. The queue holds 4 lines per
  subchannel. A line's space is freed at edge n+9 for the WR sampled at n,
  after its beat 1 has been read for the PHY. When the WR hits a tracker
  entry, its space is freed only at edge n+RL+5, after the line has also been
  read for the entry's slot (see `Redirects`_). ``fe_wr_ready`` is a
  registered output that is worked out before the transfer of the same edge
  is known, so it can be low for an edge in which a beat would have fit.

Write descriptors
  A WR descriptor consumes the oldest complete line of its subchannel. Both
  beats of that line must have transferred at or before edge n. A WR with
  no complete line queued is a protocol error (see `Protocol errors`_). It
  writes all-zero data with the poison pattern, and it consumes no queued
  line.

PHY timing
  A write-type descriptor sampled at edge n drives beat 0 on the subchannel's
  lanes of ``phy_wr_data`` with ``phy_wr_en[s]`` = 1 at edge n+8, and beat 1
  at edge n+9. ``phy_wr_en[s]`` is 0 at every other edge.

Data sources
  - WR: the queued line, or all zero with poison when none is queued.
  - SCRUB_WR: the entry's staged line, which is the corrected read data or
    the data of a later demand write (see `Tracker`_).
  - COPY_WR: the entry's staged line. A line of status 2 is written with
    the poison pattern, so it stays uncorrectable on S. The data under the
    pattern is the line as the decoders left it: corrected where a codeword
    was correctable, received where it was not, and zero in a beat that was
    not accepted.

Device d of the front-end data goes to lane 10s+d, so bit 256s+32d+8k+b of
``fe_wr_data`` appears as bit 32(10s+d)+8k+b of ``phy_wr_data``. Lanes 10s+8
and 10s+9 carry the check symbols c8 and c9 of each codeword.

Codec
=====

The code is RS(10,8) over GF(2^8) with the polynomial x^8+x^4+x^3+x^2+1
(0x11D) and alpha = 0x02. Codeword k of a beat of subchannel s has the symbols
c_i = byte k of lane 10s+i, for i = 0 to 9. Symbols 0 to 7 are data and 8
and 9 are check symbols.

Decoding
  S0 = sum of c_i, and S1 = sum of alpha^i c_i.

  - If S0 = S1 = 0, the codeword is clean.
  - If S0 != 0 and S1 = alpha^j S0 for exactly one j in 0 to 9, device j is
    corrected by c_j ^= S0.
  - Otherwise the codeword is uncorrectable.

Encoding
  c8 and c9 are chosen so that S0 = S1 = 0. With D0 the sum and D1 the
  alpha-weighted sum of the eight data symbols, c8 = (D1 + alpha^9 D0) /
  (alpha^8 + alpha^9) and c9 = D0 + c8.

Poison pattern
  Encode, then c8 ^= 0xA5 and c9 ^= 0xA5. S0 stays 0 and S1 becomes
  0xA5 (alpha^8 + alpha^9) = 0x45 for any data, so the codeword decodes as
  uncorrectable.

Test vectors (bytes c0 to c9, hexadecimal):

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - codeword
     - S0, S1
     - decodes as
   * - 01 02 03 04 05 06 07 08 b3 bb
     - 00, 00
     - clean
   * - the same with c3 = 5e (error 5a on device 3)
     - 5a, ea
     - corrected, device 3
   * - 00 00 00 00 00 00 00 00 a5 a5
     - 00, 45
     - uncorrectable (poisoned zero line)

Lane window
===========

Each lane writes every lane_clk cycle into its elastic buffer, and its read
pointer steps every core cycle. The distance of a lane is the number of entries
that it has written and the core has not yet read, counted at a core edge. The
legal window is a distance from 2 to ``EB_DEPTH - 1``.

The block estimates each distance as the synchronized write count less the
read count plus 2. A start of the read pointers, at edge r+8 after a lane or
core reset (see `Training`_) and at every TRAIN, sets every lane's estimate to
START. Training then holds each earlier lane back by its offset k, so that
lane's estimate reads START + k.

- A word read outside the window shows a lap mismatch. The lane is then not
  valid in that beat, and ``LANE_ERROR[i]`` is set. The check runs from the
  first start after a reset.
- ``DRIFT_WARN[i]`` is 1 while lane i's estimate is 2 or less, or
  ``EB_DEPTH - 1`` or more, that is while the lane is at the last distance
  inside the window on one side. It is always 1 at ``EB_DEPTH`` 4, and at
  depth 6 for a lane with offset 2.
- The lane side raises an overflow level when it sees the read pointer
  ``EB_DEPTH`` + 2 or more entries behind the write pointer. The level sets
  ``IRQ_STATUS.lane_overflow`` in every edge while it is high, but it sets no
  ``LANE_ERROR`` bit. The core ignores the level before the first start after
  a reset and for seven edges after each start or double step.
- After a TRAIN a lane can drift START - 2 entries down and
  ``EB_DEPTH`` - 1 - START - k entries up before its words leave the window.
  The margins are tabulated in the implementation plan (section "Elastic
  buffer"). A TRAIN restarts the lanes and clears the drift built up.

An entry is one period of drift, so the margins in ps differ between the
grades. At ``EB_DEPTH`` 6, with the skew within the limit of `Training`_, the
PHY must keep the drift of each lane between TRAINs within these limits:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - drift after a TRAIN
     - offset k
     - DDR5-8000
     - DDR5-8800
   * - towards the lower edge
     - any
     - 1,000 ps
     - 909 ps
   * - towards the upper edge
     - 0
     - 2,000 ps
     - 1,818 ps
   * - towards the upper edge
     - 1
     - 1,000 ps
     - 909 ps

The offset follows from the lanes' phases at the TRAIN and is not known in
advance, so in practice each lane must stay within one period of drift either
way: 1,000 ps at DDR5-8000 and 909 ps at DDR5-8800.

Tracker
=======

The tracker holds up to 24 patrol and copy entries for both subchannels. An
entry has a valid bit, a kind (patrol or copy), a subchannel, a rank (R for
patrol, F for copy), a line {bank, row, column} and a state. A copy entry also
compares against S, which is ``COPY_DST_RANK``. Entry e owns copy-buffer line
slot e (two macros per subchannel, one for beat 0 and one for beat 1, 64
lines each) and scrub-buffer rows 2e and 2e+1 (one macro per subchannel).

Normal life of an entry
-----------------------

Allocation
  Patrol and sparing hand their lines to the tracker one at a time. A new
  line is compared with every live entry of the same subchannel and line. A
  copy compares its F and S, a patrol its R, against the live entries' ranks
  (F and S of a copy entry, R of a patrol entry). On a match the allocation
  waits until the matching entry retires. Otherwise the tracker allocates the
  lowest free entry and drives its read request (PATROL_RD or COPY_RD) in the
  same edge, once a request credit is there and no live entry of that
  subchannel wants the request port. Patrol and sparing stall while all 24
  entries are live.

Fill
  Beat k of a PATROL_RD or COPY_RD sampled at edge n is written, as the
  decoders left it, to the entry's slot at edge n+k+RL+F_OFF. The line's
  status is kept in the entry from the write of beat 1, at edge n+RL+5.

Drain
  Once the line is in the slot, and no redirect of it is still waiting, the
  block reads both beats into a two-beat staging register in edges without a
  fill or a redirect. There is one staging register per buffer kind per
  subchannel. The block then requests the write (SCRUB_WR R:L or COPY_WR S:L).
  When the write descriptor is sampled at edge m, the staged beats leave at
  m+8 and m+9, encoded. A beat of a copy line of status 2 is staged with a
  poison flag, and it leaves with the poison pattern.

Patrol
  A clean line retires the entry at once, with no writeback. A corrected line
  is written back, and the entry retires when the writeback data has left (edge
  m+9). An uncorrectable or no-burst line is logged, the entry retires, and
  nothing is written, so the line stays uncorrectable until a demand write
  replaces it.

Copy
  A fill of status 3 does not count as the entry's line. The entry requests
  COPY_RD of F:L again, with its own id, and stays unfilled until a fill of
  status 0 to 2 lands. After the COPY_WR data has left, the block sends COPY_DONE(F:L). ACK sets a
  sticky bit in the entry. The entry retires when the sticky bit is set and no
  write of it is pending or in flight, and then the block sends RETIRED(F:L).
  COPY_DONE is sent once per entry.

An entry neither drains nor retires while a redirect into it is still
waiting.

Demand descriptors never wait on the tracker. Demand write data can. A WR that
hits an entry keeps its line in the write-data queue until the line has also
been read for the entry's slot, so ``fe_wr_ready`` can stay low for longer
than it would without the hit (see `Redirects`_).

Redirects
---------

A demand WR sampled at edge n is compared with every live entry. It hits an
entry of the same subchannel and line whose rank it names: R for a patrol
entry, F for a copy entry whose ACK has not yet been sampled. The WR is
registered beside the comparators at edge n+1, and the hit and the slot are
registered at edge n+2. Allocation rules out two live entries on one rank and
line, so a WR hits at most one entry.

The WR still goes to the PHY at n+8 and n+9 as usual. In addition:

- Its beat k is written into the entry's slot at edge n+k+RL+F_OFF, the fixed
  offset that a fill of its own bus beat would have. The line stays in its
  write-data queue slot until it has been read for that write, and the slot
  is freed at edge n+RL+5 instead of n+9. That is RL - 4 edges later, 7 at RL
  11. When the queue is full, ``fe_wr_ready`` stays low for those edges.
- The hit waits in the subchannel's redirect queue of 8 places from edge n+3
  to n+RL+4. Hits come at most once per two edges, so a new hit finds at most
  (RL+1)/2 rounded down earlier hits waiting, six at RL 11. Training and
  register writes keep RL at 11 or less, so the queue cannot fill. A hit
  that found it full would be dropped and leave its entry live for good.
- The entry's line status becomes clean (uncorrectable with poison for a WR
  without data) at edge n+RL+5, when beat 1 of the redirect is written into
  the slot, and not at the hit.
- A fill and a redirect of one entry land in descriptor order, so the slot
  ends with the data of whichever descriptor came last.

RL here is the ``READ_LATENCY`` that the WR was sampled with, as for a read,
so a later change by a lane reset, a TRAIN or a register write does not move
the redirect. A WR sampled while ``READ_LATENCY`` is 0 takes the RL of a
pending TRAIN of its subchannel once that is published. With no TRAIN pending
its redirect waits until every read sampled before the WR has been captured
and its fill written, and then goes. A read sampled at RL 0 waits in turn
for the redirects of the WRs sampled before it (see `Read returns`_). Fills
and redirects of a subchannel whose RLs differ therefore land in descriptor
order and never meet, and a WR is completed in order with the copy of its
line at any RL, 0 included, with or without a TRAIN pending. While it waits, the WR's write-data slot stays allocated, so reads
sent to an untrained subchannel (each completes with status 3) can delay the
release of that slot.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free.

Demand write on a tracked line
------------------------------

A demand WR sampled at edge n hits entry e (see `Redirects`_). The outcome
depends on the entry's state when the WR is compared, which is the state
after edge n+1. The read descriptor of the entry is sampled at edge r and its
write descriptor, if any, at edge m.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - entry state
     - patrol entry (WR to R:L)
     - copy entry (WR to F:L)
   * - before its read is sampled (r > n)
     - The redirect lands first and the later fill overwrites it. The read
       returns the line with the WR in it, and the entry goes on by that
       read's status.
     - Same as for patrol. The copy writes the line read after the WR.
   * - read sampled, before fill (r < n)
     - The fill lands first and the redirect overwrites it. The status is
       clean, so the entry retires with no writeback.
     - The fill lands first and the redirect overwrites it. The copy writes
       the WR's data to S.
   * - after fill, not staged
     - The redirect overwrites the slot. The status is clean, so the entry
       retires with no writeback.
     - Staging waits for the redirect, and the copy writes the WR's data.
   * - staged, write not yet requested or requested (m > n)
     - The staged beats are overwritten by the WR's beats as they leave for
       the PHY at n+8 and n+9. The SCRUB_WR, at m+8 or later, writes the WR's
       data again.
     - The staged beats are overwritten at n+8 and n+9. The COPY_WR writes
       the WR's data.
   * - write sent (m < n)
     - Nothing more. The WR reaches R after the writeback, and the entry
       retires once its writeback has left and the redirect has been
       written.
     - The entry requests COPY_WR again and drains again after the redirect's
       slot write. The new COPY_WR carries the WR's data.
   * - after COPY_DONE, before ACK
     - (no such state)
     - As for write sent. The further COPY_WR is requested, COPY_DONE is not
       sent again, and RETIRED waits for the last COPY_WR data to leave.
   * - after ACK, before RETIRED
     - (no such state)
     - No hit. The WR is a protocol error. It goes to F and is not copied.
   * - after RETIRED
     - no entry, no hit
     - no entry, no hit

A patrol entry that has begun to drain by the edge of the hit (n+2) goes on
and requests its SCRUB_WR, and the WR's beats replace the staged ones at n+8
and n+9, so the SCRUB_WR carries the WR's data. One that has not begun waits
for the redirect, its status becomes clean, and it retires with no writeback.

Three rules give these outcomes:

- Whether the entry's write has been sent is decided by descriptor order. The
  write counts as sent from the edge at which its descriptor is sampled. A WR
  sampled after the entry's COPY_WR (m < n) re-arms the entry even while that
  COPY_WR's data has not yet left at m+8 and m+9, because the WR's beats
  leave after the staged ones and can no longer replace them.
- The entry's line status changes when the slot is written, at edge n+RL+5
  for a redirect and at r+RL+5 for a fill. A fill of an earlier read that
  lands after the hit therefore sets its status first, and the redirect's
  later slot write replaces it with clean.
- Poison is carried with each staged beat. A beat takes its poison flag from
  the entry's line status when it is staged, and a WR that overwrites the
  beat replaces the flag with its own (set only for a WR without data). The
  entry's status at the time the beats leave is not used.

Every COPY_WR of an entry carries the newest data of L in descriptor order at
the edge it was sampled. The last COPY_WR of an entry follows every demand WR
to F:L that was sampled before the entry's ACK.

Other demand accesses
---------------------

- A demand RD of a tracked line has no effect on the entry. An RD of F:L
  before ACK and an RD of R:L return what F and R hold.
- A demand RD or WR of F:L after ACK(L) and before RETIRED(L), and of S:L
  between COPY_DONE(L) and RETIRED(L), is a protocol error. The access goes
  to the rank it names.
- A demand WR of S:L before COPY_DONE(L) is not compared. S:L ends with the
  later of that WR and the entry's COPY_WR in descriptor order. The front end
  has no reason to send it, because it routes L to F until COPY_DONE(L).

Patrol and copy entries on one line
-----------------------------------

Two live entries never cover one rank and line of one subchannel. A patrol of
R:L waits while a copy entry of L has F = R or S = R, and a copy of L waits
while a patrol entry of L has R = F or R = S. A patrol read of S:L therefore
comes after the copy's RETIRED and reads the copied data. A patrol entry of a
rank other than F and S runs beside a copy entry of the same line.

One buffer macro
----------------

A macro's write of a fill or a redirect happens at edge b+RL+F_OFF for the bus
beat b that it belongs to. Descriptors of a subchannel are at least two edges
apart and in bus order, so each bus beat belongs to at most one descriptor,
and every fill and redirect keeps the RL of its own descriptor. Two writes
therefore never meet on one macro while the descriptors in flight share one
RL, which the rule on ``READ_LATENCY`` writes keeps. After a lane reset, a
fill or redirect of a descriptor sampled at RL 0 waits for those of the
descriptors before it (see `Redirects`_). A drain read uses only edges with
no write scheduled. The register port has no access to the buffer macros.

Register port against hardware
------------------------------

- ``ERR_RECORD``: a hardware record write wins its edge over a register
  access. A register read of a record in the edge that hardware writes it is
  served later and returns the new record. The low and high words are read by
  separate accesses, and a record can be overwritten between them.
- ``RETIRED_MAP``: a register write while patrol is enabled may or may not be
  seen by the patrol's current pass, and the order is free. Software clears
  ``CTRL.patrol_en`` and waits for ``STATUS.patrol_busy`` to read 0 before it
  edits the map.
- W1C bits (``IRQ_STATUS``, ``LANE_ERROR``): a hardware set in the edge of a
  clearing write leaves the bit set.
- W0C counters (``STRAY_COUNT``, ``ERR_COUNT``): a write clears each bit
  written as 0 and keeps each bit written as 1. An event in the edge of the
  write is counted after the clear.
- ``READ_LATENCY`` and ``LANE_OFFSET``: a write is ignored for a subchannel
  from edge n+2 of its TRAIN until the training closes, and a
  ``READ_LATENCY`` write, after a training with one lane missing, until RL is
  published (see `Training`_). Software writes them only while no descriptor is in
  flight on a subchannel that the write changes, because a new RL would let
  the fills and redirects of later descriptors meet those in flight.
- ``PATROL_START``, ``PATROL_END`` and ``PATROL_INTERVAL`` written while the
  patrol runs take effect at the walk's next use of them: ``PATROL_END`` and
  ``PATROL_INTERVAL`` from the next step, ``PATROL_START`` at the next return
  to it after a step at ``PATROL_END``, and at the next enable from idle.
- ``RETIRED_MAP``: an access in the 256 core cycles after a core reset waits
  until the hardware has cleared the maps.
- ``CTRL.copy_start`` written while ``STATUS.copy_busy`` is 1 is ignored.

Protocol errors
===============

These are flagged in ``IRQ_STATUS.protocol_error`` and logged as records of
type 4, and they never block the block:

- a demand RD or WR of F:L after ACK(L) and before RETIRED(L),
- a demand RD or WR of S:L between COPY_DONE(L) and RETIRED(L),
- a WR with no complete line in the write-data queue.

A protocol error of an access sampled at edge n is judged, like a hit, on
the entry's state after edge n+1, so an access sampled at the edge at which
COPY_DONE(L) is driven or at the edge before it is flagged, and one sampled at
the edge before RETIRED(L) is driven is not.

A WR that is both a protocol error and without data makes one record.

Patrol walk
===========

Setting ``CTRL.patrol_en`` while the patrol is idle starts a new pass, and
``PATROL_POSITION`` is loaded with ``PATROL_START``. Each step takes the line
index P = {rank, bank, row, column} in ``PATROL_POSITION``, looks it up in both
retired-row maps, and hands a PATROL_RD of P to the tracker for subchannel 0
and then for subchannel 1, skipping a subchannel whose map lists (rank, bank,
row). The step ends once the tracker has taken both, and the index then moves
on.

- Steps start ``PATROL_INTERVAL`` core cycles apart, or back to back where a
  step takes longer. A step that hands a PATROL_RD to both subchannels
  takes at least eight core cycles, and one that the maps skip on both
  takes five. A step that waits for the tracker delays the next one.
- After a step at ``PATROL_END`` the index returns to ``PATROL_START``.
  Otherwise it counts up, and from the largest index (all ones) it wraps to 0.
  A ``PATROL_START`` above ``PATROL_END`` thus makes a pass that runs through
  the top of the index space and 0 before it reaches ``PATROL_END``.
- Clearing ``CTRL.patrol_en`` stops the walk after the step in progress. An
  enable before that step has ended leaves the pass running. Once the walk
  has stopped, an enable starts a new pass at ``PATROL_START``, even while
  ``STATUS.patrol_busy`` is still 1.

Retired-row map entry
  [31] valid, [24:23] rank, [22:18] bank, [17:0] row. Entries are in
  increasing {rank, bank, row} order, and the first invalid entry ends the
  list. The patrol looks up the map once per row. The hardware clears both
  maps (every entry invalid) in the 256 core cycles after each core reset,
  and they keep their contents across lane and mgmt resets. Software writes
  the map after each core reset, before it enables patrol.

Sparing
=======

Writing 1 to ``CTRL.copy_start`` copies, for each subchannel set in
``CTRL.copy_subch``, the lines ``COPY_START`` to ``COPY_END`` ({bank, row,
column}) of rank ``COPY_SRC_RANK`` (F) to rank ``COPY_DST_RANK`` (S). The
sparing takes the line indices in increasing order and allocates subchannel 0
before subchannel 1 for each. ``STATUS.copy_busy`` is 1 while lines remain or
copy entries are live. ``IRQ_STATUS.copy_done`` is set when all are retired. A
range with ``COPY_START`` above ``COPY_END``, or an empty subchannel mask,
finishes as soon as no copy entry is live, and it also sets copy_done. The
ranks, the range and the mask are taken when the copy starts.

A copy range must not contain a line whose RETIRED the front end has already
processed, because the block would read the older data of F and write it over
S. After a core reset, software copies again exactly the lines that the front
end still routes to F, and it takes their list from the front end. A restart
covers one range from ``COPY_START`` to ``COPY_END``, so a list with gaps takes
one copy per run of lines, each started once ``STATUS.copy_busy`` reads 0
again. Starting again from the first line that the front end has not
retired is wrong, because lines retire out of order. The front end answers
requests in any order and a re-armed entry waits for its further COPY_WR, so a
later line can already be on S while an earlier one is not.

A copy line read with status 2 is written to S with the poison pattern, so it
stays uncorrectable there. A copy line read with status 3 is never written to
S. Its entry keeps the line routed to F, drives a new COPY_RD request of F:L
with the same id and waits for that read's line (see `Tracker`_). Each read
writes its own record, so a COPY_RD that completes with no burst leaves one
record of type 3 for F:L and is followed on ``fe_req_op`` by a further COPY_RD
of F:L. A lane reset while a copy is busy therefore costs reads and records
but no data on S. The front end answers the new COPY_RD like any other, so it
reaches the lanes once the subchannel is trained again, and the entry keeps
reading until a burst arrives.

Registers
=========

The register port addresses 32-bit words. Reset values are 0 unless stated.
A core reset resets every register and ``RECORD_COUNT``, and the hardware then
clears the retired-row maps. The record rings keep their contents, but a record
at an index at or above ``RECORD_COUNT`` reads 0.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 60

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x5C8B_0001
   * - 0x0001
     - CTRL
     - RW
     - [0] patrol_en, [1] copy_start (write 1, self-clearing, reads 0), [3:2]
       copy_subch mask. A write sets all three
   * - 0x0002
     - STATUS
     - RO
     - [1:0] trained per subchannel, [3:2] training failed, [4] copy_busy,
       [5] patrol_busy, [6] tracker_full
   * - 0x0003
     - IRQ_STATUS
     - W1C
     - [0] uncorrectable, [1] corrected, [2] protocol_error, [3] lane_overflow,
       [4] training_fail, [5] copy_done, [6] stray_beat
   * - 0x0004
     - IRQ_ENABLE
     - RW
     - the same bits
   * - 0x0005
     - READ_LATENCY
     - RW
     - [5:0] RL of subchannel 0, [13:8] RL of subchannel 1 (0 = untrained).
       A write sets each field that holds 4 to 11
   * - 0x0006
     - LANE_MISSING
     - RO
     - [19:0] lanes that gave no valid word in the last training
   * - 0x0007
     - LANE_ERROR
     - W1C
     - [19:0] overflow or underrun seen by the lap check, sticky
   * - 0x0008
     - DRIFT_WARN
     - RO
     - [19:0] lane at the last distance inside the window on one side
   * - 0x0009
     - STRAY_COUNT
     - W0C
     - [15:0] subchannel 0, [31:16] subchannel 1, saturating
   * - 0x000A
     - RECORD_COUNT
     - RO
     - [8:0] records written by subchannel 0 (saturating at 256), [24:16] subchannel 1
   * - 0x0010 to 0x0023
     - LANE_OFFSET[i]
     - RW
     - [3:0] read-pointer hold-back of lane i, at 0x0010 + i
   * - 0x0030
     - PATROL_INTERVAL
     - RW
     - [15:0] cycles between patrol steps, reset 64
   * - 0x0031
     - PATROL_START
     - RW
     - line index {rank, bank, row, column} at [31:30], [29:25], [24:7], [6:0]
   * - 0x0032
     - PATROL_END
     - RW
     - line index
   * - 0x0033
     - PATROL_POSITION
     - RO
     - next line index, loaded from ``PATROL_START`` when patrol is enabled from idle
   * - 0x0040
     - COPY_SRC_RANK
     - RW
     - [1:0] F
   * - 0x0041
     - COPY_DST_RANK
     - RW
     - [1:0] S
   * - 0x0042
     - COPY_START
     - RW
     - [29:0] {bank, row, column} at [29:25], [24:7], [6:0]
   * - 0x0043
     - COPY_END
     - RW
     - [29:0]
   * - 0x0044
     - COPY_POSITION
     - RO
     - next line
   * - 0x0100 to 0x017F
     - ERR_COUNT
     - W0C
     - word 0x100 + 64s + 16r + d, 16 bits, saturating. d = 0 to 9 counts
       corrected lines of device d of rank r, subchannel s. d = 15 counts the
       rank's uncorrectable lines (status 2 only)
   * - 0x1000 to 0x13FF
     - ERR_RECORD
     - RO
     - record i of subchannel s, low word at 0x1000 + 0x200s + 2i, high word
       at +1. A record at i >= ``RECORD_COUNT`` reads 0
   * - 0x2000 to 0x21FF
     - RETIRED_MAP
     - RW
     - entry i of subchannel s at 0x2000 + 0x100s + i, all 32 bits stored.
       Cleared by the hardware after each core reset

Unmapped addresses, and unlisted words inside the ranges (``ERR_COUNT`` with d
from 10 to 14), read 0, ignore writes and answer ``mgmt_err`` = 1. A write to
an RO register is ignored and answers ``mgmt_err`` = 0. Unused bits read 0.

Field notes
-----------

- ``STATUS.trained[s]`` is 1 while ``READ_LATENCY`` of s is not 0. A write of
  ``READ_LATENCY`` takes each field on its own. A value from 4 to 11 makes
  the subchannel trained with that RL. Any other value, 0 included, leaves
  the subchannel as it was, and the write is still answered with
  ``mgmt_err`` = 0. A subchannel therefore becomes untrained only by a reset
  or a TRAIN.
  ``STATUS.training_failed[s]`` holds the result of the last training until
  the next TRAIN of s, a lane reset or a core reset.
- ``STATUS.patrol_busy`` is 1 from the enable of the patrol until the walk
  is idle again and no patrol entry is live. ``STATUS.tracker_full`` is 1
  while all 24 entries are live.
- ``IRQ_STATUS`` bits are set by these events: uncorrectable for a line of
  status 2 or 3, corrected for a line of status 1, protocol_error for a
  protocol error, lane_overflow when a ``LANE_ERROR`` bit becomes set and in
  every edge while a lane's overflow level is high, training_fail when a
  training fails, copy_done when a copy finishes, and stray_beat for a stray
  beat. A bit that an event sets in every edge cannot be cleared until the
  event ends.
- A ``LANE_OFFSET`` write moves lane i's read pointer one step per core cycle
  until it matches, by a stall for a larger value and by a double step for a
  smaller one. The value is not limited, and one that takes the lane out of
  the window shows as lap errors.
- A ``CTRL`` write sets ``patrol_en`` and ``copy_subch`` as well, so a write
  that starts a copy carries the patrol enable that software wants to keep.
- ``COPY_POSITION`` and ``PATROL_POSITION`` give the next index that the
  sparing and the patrol will take.
  After a copy that takes at least one line, ``COPY_POSITION`` holds the
  ``COPY_END`` taken at its start plus 1, in 30 bits. A copy of an empty
  range or mask leaves it at ``COPY_START``.

Error log
---------

Each subchannel has a ring of 256 records. The 257th record overwrites the
first. One record is written for every read line (RD, PATROL_RD or COPY_RD)
of status 1, 2 or 3, and one for every protocol error.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [63]
     - valid
   * - [62:60]
     - type: 1 corrected, 2 uncorrectable, 3 no burst, 4 protocol error
   * - [59:58]
     - rank
   * - [57:54]
     - device, 15 when the event is not one device
   * - [53:49]
     - bank
   * - [48:31]
     - row
   * - [30:24]
     - column
   * - [23:0]
     - low 24 bits of the core cycle counter, which a core reset clears

A corrected line logs one record. Its device field is the corrected device
when every corrected codeword names the same device, else 15. Each corrected
device adds one to its own ``ERR_COUNT`` once per line. A line of status 2
adds one to the rank's count at d = 15. A line of status 3 is recorded and
raises the uncorrectable interrupt, but it is not counted, and neither are
protocol errors.

A core reset sets ``RECORD_COUNT`` to 0 and restarts the ring at record 0.
Records are not cleared, and a record at an index at or above
``RECORD_COUNT`` reads 0.

Register handshake
------------------

The master raises ``mgmt_req`` with ``mgmt_addr``, ``mgmt_we`` and
``mgmt_wdata`` stable. The block answers with ``mgmt_ack`` high for exactly one
mgmt_clk cycle, with ``mgmt_rdata`` and ``mgmt_err`` valid in that cycle. The
master lowers ``mgmt_req`` in the next cycle and may raise it again one cycle
later. A register of the register file or an error counter answers within
16 mgmt_clk cycles of ``mgmt_req`` rising, and so does every access while the
core is in reset. A ``RETIRED_MAP`` access also waits for an edge in which the
patrol does not read that map, and in the 256 core cycles after a core reset
for the end of the hardware clear. An ``ERR_RECORD`` read waits for an edge
in which its ring is not written.

Inside, the bridge carries a four-phase level handshake between its mgmt half
and its core half. The request and acknowledge levels both reset to 0 and
each crosses through a two-flop synchronizer, and the address, write flag and
data travel in bundles that are held, unreset, while their level is high.
After either reset each half waits until it sees the other's level low before
it starts a new access. The core half also sends a ready level, which is 0
during a core reset and rises once the core half has seen the request level
low. While the mgmt half sees it at 0, it answers every access itself, with
``mgmt_err`` = 1. A reset therefore only lowers a level and never creates a
request.

Interrupt
---------

``mgmt_irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` through a synchronizer,
within four mgmt_clk cycles. It is 0 while ``mgmt_rst_n`` is low.

Resets
======

Every reset input is active low, asserted asynchronously and released through
a two-flop reset synchronizer in its own domain. Every functional register has
a synchronous reset from that synchronizer. The minimum assertion of each reset
is 32 ns, which is 32 core_clk or lane_clk cycles at DDR5-8000 (36 at
DDR5-8800) and 8 mgmt_clk cycles. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset alone
     - what it resets
     - what goes on
   * - ``core_rst_n``
     - Descriptor queues, write-data queues, tracker, patrol, sparing, read
       and write pipelines, credit counters, staging registers, error-log
       pointers and counters, and every core register, training results
       included, so both subchannels become untrained with a read latency
       of 0.
     - The lane side keeps running. The record rings keep their contents, and
       the hardware clears the retired-row maps in the 256 core cycles after
       the reset. A register access in flight completes with ``mgmt_err`` = 1.
   * - ``lane_rst_n``
     - All 20 elastic buffers (empty, write pointers at 0), and the core read
       side of every lane through a synchronized copy of the reset: read
       pointer, synchronizers, capture registers, training state
       and offsets. Both subchannels become untrained (``READ_LATENCY`` 0).
     - Every read in flight completes at its scheduled edges, so no tag is
       lost and no later read shifts. A read with a beat captured after the
       core read side is reset completes with status 3 (see `Read
       returns`_). The tracker and the register port go on. The front end
       sends each subchannel TRAIN before other traffic, a traffic rule (see
       `Front-end and software obligations`_).
   * - ``mgmt_rst_n``
     - Only the mgmt half of the register bridge (``mgmt_ack``, ``mgmt_err``
       and ``mgmt_irq`` at 0).
     - Registers keep their values. An access that the core half already
       started completes in the core.

Ports while in reset
--------------------

- During a core reset, and from the first edge that samples ``core_rst_n``
  low, ``fe_ready``, ``fe_wr_ready``, ``fe_cmd_credit``, ``fe_req_valid``,
  ``fe_rd_valid`` and ``phy_wr_en`` are 0. Descriptors, write data and request
  credits are ignored. ``phy_rd`` words keep entering the buffers, and the core
  read side takes none of them.
- During a lane reset, ``phy_rd_valid`` is ignored, and words are taken again
  from the third or fourth lane_clk edge after ``lane_rst_n`` rises. A lane clock may
  stop during the reset. Its registers then take their reset from the two
  edges that the reset synchronizer holds after release.
- During a mgmt reset, ``mgmt_req`` is ignored. After release, a request that
  is high is taken as a new access once the core half's acknowledge level is
  seen low.
- During a core reset the register port stays up. An access is answered with
  ``mgmt_err`` = 1 and makes no access.

Accesses in flight
------------------

- A register access in flight at a core reset completes with ``mgmt_err`` =
  1 if the mgmt half sees the core reset before the acknowledge. Otherwise it
  completes normally, and the core reset then clears what it wrote. Either
  order can occur. No write leaves an effect after an ``mgmt_err`` answer,
  because the retired-row maps are cleared after the reset as well.
- A request cut short by a mgmt reset reaches the core once, with its held
  bundle, or not at all. The master gets no ``mgmt_ack`` for it either way.
- At a core reset, the copy in progress is abandoned, and the front end's
  rules under `Credits and fe_ready`_ keep the data of every line on the rank
  that the front end routes it to. Software then copies the remaining lines
  as described under `Sparing`_.
- A core reset cuts every write whose data window it meets. ``phy_wr_en``
  falls at the first edge that samples ``core_rst_n`` low, while the front
  end's column command has already gone to the DRAM, so the DRAM line of a
  write-type descriptor whose beat 1 was due (edge n+9) at or after that edge
  is undefined. This holds for WR, SCRUB_WR and COPY_WR alike. A cut COPY_WR
  does no harm, because its line is routed back to F and copied again. For a
  cut WR or SCRUB_WR the front end treats the line as lost until it is
  written again.

Minimum length
--------------

The 32 ns minimum covers the longest clearing sequence of each reset:

- core_rst_n: the mgmt half must see the ready level fall through its
  synchronizer (up to 3 mgmt_clk cycles, 12 ns), answer and lower its request
  level (one cycle, 4 ns), and the lowered level must cross into the core (3
  core cycles) before the core half leaves reset, 19 ns in all. The core half
  also waits to see the request level low before it raises its ready level
  again.
- mgmt_rst_n: a request level cut by the reset falls at the first mgmt_clk
  edge (4 ns), the core sees it fall and lowers its acknowledge level (4 core
  cycles), and that low must cross back (3 mgmt_clk cycles, 12 ns) before the
  mgmt half leaves reset, 20 ns in all.
- lane_rst_n: the core copy of the reset asserts within 3 core cycles. The
  lane registers need no clock edge during the reset, as stated above.

Front-end and software obligations
==================================

The testbench's front-end model checks these. The block's behaviour after a
violation is not specified, except for the protocol errors that it flags.

- Descriptors are in DRAM issue order.
- At most one descriptor per subchannel in any two consecutive edges.
- One credit per descriptor, and never a descriptor without a credit.
- Ops 2 to 5 only in answer to a request of that op and id, with the
  request's address. ACK only in answer to a COPY_DONE, with its id and
  address.
- Exactly one descriptor answers each request of ops 0 to 3, and exactly one
  ACK each COPY_DONE, unless ``fe_ready`` falls first.
- At most 15 request credits outstanding per subchannel.
- Nothing while ``fe_ready`` is low, and the flush and routing rules of
  `Credits and fe_ready`_.
- From COPY_DONE(L) the front end routes L to S and holds new demand accesses
  of L until RETIRED(L).
- Every read-type descriptor, TRAIN included, is sent at one fixed lead
  before the PHY returns its burst, chosen so that RL lies in 4 to 11 (the
  testbench's PHY makes it about 8). Training fails outside that range
  (release 2.0 accepts an RL below 4).
- After a core or lane reset, no TRAIN before edge r+5, r being the first
  core edge after the reset input rises.
- The PHY returns every burst with the lane-to-lane timing of the TRAIN that
  measured RL. The arrivals of a TRAIN burst's ten lanes fall within MAX_HOLD
  edges of each other, and during a training the subchannel's lanes carry no
  valid word other than the TRAIN's burst.
- TRAIN only with all 16 descriptor credits of the subchannel held, and no
  other descriptor on that subchannel until the TRAIN's credit has come back.
- An untrained subchannel, after a core reset, a lane reset or a failed
  training, gets TRAIN before other traffic. This is a traffic rule: a read
  sent while the subchannel is untrained completes with status 3, and a write
  is completed in order with any copy of its line (`Redirects`_), so breaking
  the rule costs read data, never written data.
- Software writes ``READ_LATENCY`` and ``LANE_OFFSET`` only while no
  descriptor is in flight on a subchannel that the write changes.
- Software writes the retired-row map after each core reset before it
  enables patrol, and edits it only with patrol disabled and idle.
- A copy range holds no line whose RETIRED has been processed. After a core
  reset, software copies again the lines still routed to F, one range at a
  time.
