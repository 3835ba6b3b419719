==================================
Firethorn-SCRB implementation plan
==================================

Design
======

``scrb`` sits between the PHY lanes of one DDR5 channel and the channel's
front end, at two speed grades, DDR5-8000 and DDR5-8800 (see `Speed grade
DDR5-8800`_). Each of the two subchannels has ten x4 devices on ten lanes, eight
for data and two for check symbols. A lane delivers 32 bits per lane_clk cycle,
one byte for each of four codewords, so one core cycle of a subchannel carries
four codewords of ten symbols and 256 data bits. A 64-byte line is two such
beats. The block moves 256 data bits per subchannel per core cycle in each
direction, 64 GB/s per channel at 1.0 GHz and 70.4 GB/s at 1.1 GHz.

Read data flows north from the pins:

- Each lane registers its pin word on its own lane_clk and writes it, with its
  valid bit and a lap bit, into a small elastic buffer.
- The core side of the lane reads the buffer one core cycle at a time into a
  capture register. Training sets each lane's read pointer so that the ten
  lanes of a subchannel release the same beat in the same core cycle.
- Four Reed-Solomon decoders per subchannel compute the syndromes, locate and
  correct one device, and flag uncorrectable codewords.
- The first beat of a line waits one cycle so that both beats leave with the
  line's status. A demand line goes to the read-return port. A patrol or copy
  line goes to its tracker entry's slot in a buffer macro.

Write data flows south:

- Demand write data waits in a four-line queue per subchannel until its
  descriptor arrives. Patrol writebacks and copies come from a staging register
  loaded from the buffer macros.
- A write leaves for the PHY a fixed eight edges after its descriptor, with
  two check symbols added by four encoders per subchannel.

The block's own work runs through the tracker. The patrol walks a line range
and asks the front end for a read of each line. A corrected line is written
back. The sparing copies a range of lines from a failing rank F to a spare rank
S under live traffic, with the messages COPY_DONE, ACK and RETIRED so that the
front end switches each line to S only when S holds its newest data. Every
demand write is compared with the 24 tracker entries in the cycle after its
port register, and a hit also writes the demand data into the entry's slot, so
a writeback or a copy never carries data older than the demand write.

What is seen at the ports and registers is given in the Firethorn-SCRB
interface specification. This plan gives the design behind it and derives its
sizes and margins.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 58

   * - unit (one module per file)
     - domain
     - count
     - job
   * - ``lane_rx``
     - lane_clk[i]
     - 20
     - pin register, elastic buffer of ``EB_DEPTH`` entries {lap, valid, data},
       Gray write pointer, synchronized read pointer, overflow level
   * - ``eb_read``
     - core_clk
     - 20
     - write-pointer synchronizer, read pointer with hold-back, read mux,
       capture register with lap check, distance estimate, overflow synchronizer
   * - ``deskew``
     - core_clk
     - 2
     - start of the ten read pointers, TRAIN handling, offsets, drift monitor
   * - ``rs_decoder``
     - core_clk
     - 8
     - syndromes, location, correction, uncorrectable flag
   * - ``rs_encoder``
     - core_clk
     - 8
     - two check symbols, poison pattern
   * - ``cmd_queue``
     - core_clk
     - 2
     - pin and descriptor port registers, 16-entry queue in DRAM issue order,
       expected beats, credit return
   * - ``read_path``
     - core_clk
     - 2
     - beat acceptance, decode pipeline, line status, read return, fills, error reports
   * - ``write_path``
     - core_clk
     - 2
     - write-data queue, redirect queue, source select, encoders, PHY write registers
   * - ``tracker``
     - core_clk
     - 1
     - 24 entries, demand match, allocation, staging, buffer schedule, requests
   * - ``patrol``
     - core_clk
     - 1
     - patrol walk and retired-row lookup
   * - ``sparing``
     - core_clk
     - 1
     - copy walk of a line range
   * - ``error_log``
     - core_clk
     - 1
     - counters by rank and device, record rings
   * - ``regs``
     - core_clk
     - 1
     - register file and decode
   * - ``mgmt_bridge``
     - mgmt_clk, core_clk
     - 1
     - four-phase request and acknowledge between the two clocks
   * - wrappers
     -
     -
     - ``sram_64x256``, ``sram_256x64``, ``sram_256x32`` (one per macro type),
       ``clock_gate`` (ICG with test enable), ``clock_mux`` (scan clock
       select), ``sync_2ff``, ``reset_sync``

Pipeline
========

Read path
---------

Beat k of a read-type descriptor sampled at edge n reaches the capture
registers at edge c = n+k+RL. The stages after capture are fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - stage
     - edge
     - placed in
   * - pin register
     - lane_clk edge
     - lane slice
   * - elastic-buffer entry
     - next lane_clk edge
     - lane slice
   * - capture register
     - c
     - lane slice
   * - syndrome register
     - c+1
     - codec band, sums east-west
   * - locate and correct register
     - c+2
     - codec band
   * - line-status stage (beat 0 held)
     - c+3
     - codec band
   * - read-return port register
     - c+4
     - lane slice of the device
   * - buffer write register (fill)
     - c+3
     - beside the macro's channel
   * - macro write
     - c+4 = n+k+RL+F_OFF
     - SRAM row

Beat 0 of a line reaches the line-status stage at c+3 while beat 1 is in its
locate and correct register. The port register at c+4 takes beat 0 with the
status of both beats, and beat 1 follows at c+5 with the same status.

Demand read latency
-------------------

The front end allows 14 core cycles from the lane pin to corrected data. The
latest lane's entry is read when it is about START cycles old (see `Start and
margins`_), so its capture register follows its pin register by 1 + START.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - core cycles
   * - pin register to buffer entry (lane_clk)
     - 1
   * - age of the latest lane's entry at its read into the capture register
       (START)
     - 3
   * - syndromes across the half
     - 1
   * - locate and correct
     - 1
   * - line status (first beat held)
     - 1
   * - read-return port register
     - 1
   * - total at depth 6
     - 8, against 14

The entry's age lies between START - 1 + D and START + D cycles, where D is
the write pointer's path delay, so the total can be a cycle less according to
the lane's phase. An earlier lane waits its offset longer in its buffer, and
drift can carry a lane to the upper edge of the window, an age of
``EB_DEPTH - 1`` cycles, before ``DRIFT_WARN`` and the lap check act. Its
latency is then ``EB_DEPTH + 4``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - EB_DEPTH
     - START
     - latency, latest lane
     - latency, lane at the upper edge
   * - 4
     - 2
     - 7
     - 8
   * - 6
     - 3
     - 8
     - 10
   * - 8
     - 3
     - 8
     - 12

Every accepted depth stays within 14 cycles for every lane.

We keep ``EB_DEPTH`` at 6. Depth 4 would bring the design nearest the
specification's size (77,353 cells against 81,782 at depth 6 in one
synthesis of the same units), so the whole bench was run at depth 4 with the
same drift profile, phase offsets and seeds. Eleven of the twelve runs pass,
and the eight phase runs give the same corrected-data signature and no
overflow as at depth 6. The reset run fails: after a lane reset in each
cycle of a read, subchannel 0 does not train again (status 2 where 1 is
expected, core edge 1025). The excerpt is kept with the run records
(elastic buffer depth 4), and the cause has not been found. Depth 4 thus
fails one of the specification's runs, and the design is neither padded nor
cut to reach the estimated size.

Write path
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - step
   * - n
     - pin register, in the control band beside the pins
   * - n+1
     - descriptor port register with the RL that the descriptor is sampled
       with, read by the tracker's comparators beside it, and the queue entry
   * - n+2
     - hit and slot registered, the WR's line taken from the queue order
   * - n+7, n+8
     - source register for beats 0 and 1: queue line, staged line, or zero with poison
   * - n+8, n+9
     - encoded beats in the PHY write registers of the lane slices

The encoder works in the cycle between the source register and the PHY write
register. Data symbols go straight down to their lane slices, and the check
sums run east-west towards lanes 8 and 9 of the subchannel. A line that is not
redirected is free at edge n+9. A redirected line stays in its queue slot
until both beats have been read again for the buffer write, and is free at
n+RL+5 (see `Redirects and the read-latency range`_).

Tracker path
------------

The demand descriptor is in the pin register at edge n and in the descriptor
port register at n+1. In the cycle after, the comparators match its
(subchannel, rank, line) against all 24 entries, and the hit and the slot are
registered at n+2. The comparators and entry addresses sit beside the command
port registers in the centre of the south band, so this cycle carries one
compare and a 24-way hit encode with short wires. The slot write happens much
later (edge n+k+RL+F_OFF), from a buffer write register beside the macro's
channel.

The hit is also registered per entry at n+2, and each entry's count of
redirects still to land takes it one edge later. In that edge the registered
hit counts as a waiting redirect, so the drain, the retirement and the patrol
release see the same condition as with a direct count, and no port moves. The
compare cycle then ends in a register instead of an add into all 24 counts,
which are four bits wide because at RL 11 no more than eight redirects of one
entry can be waiting. In a speed synthesis of the tracker alone at the slow
corner this cut the longest path from the descriptor port from 734 to 654 ps
(commit f056cf8).

A write descriptor of an entry updates the entry at its own edge m+2, so the
compare in the cycle after n+1 sees every write descriptor sampled at n-2 or
earlier. Descriptors of one subchannel are two edges apart, so "sampled before
the demand WR" and "seen by its compare" are the same thing. A copy entry
whose COPY_WR the compare has seen counts as sent and is re-armed, although
that write's data leaves only at m+8 and m+9, because the WR's beats leave
after the staged ones and cannot replace them. The entry's line status is
set by the slot writes (beat 1 at n+RL+5) and not by the hit, and each staged
beat carries its own poison flag. The interface specification gives these
rules under "Where requests meet", and the notes on the protocol models show
why each is needed.

Each subchannel sends one request per edge. Entries of a subchannel share its
request port round robin, and the allocator takes an edge that no entry wants.

The message protocol and the tracker pipeline are model-checked with Murphi
before the tracker RTL is final. ``model/copy_messages.m`` covers the messages
between the block and the front end, with the data versions on F and S,
faults and core reset. ``model/tracker_pipeline.m`` covers the pipeline cycle
by cycle with the fixed buffer schedule, the staging registers and the
redirects. Their own notes list what each model leaves out.

Codec
=====

The code is RS(10,8) over GF(2^8) with the polynomial x^8+x^4+x^3+x^2+1
(0x11D) and alpha = 0x02. Symbol c_i of a codeword comes from device i of the
subchannel. Its minimum distance is 3, which is enough to correct any one
device.

Syndromes
  S0 = sum of c_i and S1 = sum of alpha^i c_i, for i = 0 to 9. The powers
  alpha^0 to alpha^9 are 01 02 04 08 10 20 40 80 1d 3a.

Location rule
  A single error e in device j gives S0 = e and S1 = alpha^j e, so
  S1 = alpha^j S0 names the device and S0 is the error value. For S0 != 0 the
  ten values alpha^j S0 are distinct, because alpha has order 255, so at most
  one device can match. The decoder therefore needs no count of matches. It
  flags a codeword uncorrectable when S0 = 0 and S1 != 0, or when S0 != 0 and
  no device matches.

Encoder
  With D0 the sum of the data symbols and D1 their alpha-weighted sum, the
  checks satisfy c8 + c9 = D0 and alpha^8 c8 + alpha^9 c9 = D1. So c8 = (D1 +
  alpha^9 D0) / 0x27 and c9 = D0 + c8, where 0x27 = alpha^8 + alpha^9. Both
  are fixed linear maps of the data bytes, built as XOR trees.

Poison pattern
  The encoder output gets c8 ^= 0xA5 and c9 ^= 0xA5. The two changes cancel
  in S0, which stays 0. In S1 they add 0xA5 (alpha^8 + alpha^9) = 0x45, which
  is never 0. A codeword with S0 = 0 and S1 != 0 is uncorrectable by the rule
  above, so a poisoned line reads as uncorrectable whatever its data.

A poisoned codeword that also suffers a device error carries three symbol
errors, which a distance-3 code can mistake for one. For a given failed
device, 9 of the 255 error values make the codeword decode as corrected. A
poisoned line loses its status only if all eight of its codewords are hit that
way, so the poison survives a further device failure in all but a negligible
fraction of cases.

Layout as bit slices
  Each lane slice of the codec band computes its symbol's share alpha^i c_i
  for its four codewords. The sums run east-west across the half (about 150
  um) into the syndrome register. In the next cycle each slice compares
  alpha^j S0 with S1 for its own j and corrects its own symbol, and an OR
  across the half gives the uncorrectable flag. Each stage is an XOR tree of
  at most five levels plus the wire across the half, which the first timing
  run at SS must confirm within one cycle.

Elastic buffer
==============

Entries and pointers
--------------------

Each lane writes one entry {lap, valid, data[31:0]} every lane_clk cycle into
entry (write count mod ``EB_DEPTH``), with lap = (write count / ``EB_DEPTH``)
mod 2. The write and read counts run over 2 x ``EB_DEPTH`` states and cross
between the clocks as 4-bit Gray codes.

The code is the 4-bit reflected Gray code with its first and last (8 -
``EB_DEPTH``) codes dropped. The reflected code is symmetric, so code(i) and
code(15-i) differ only in the top bit, and the cut sequence closes with one bit
changing. Its top bit is 0 for the first ``EB_DEPTH`` counts and 1 for the
rest, which is the lap bit. At the planned depth the 12 states are:

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10 10 10 10

   * - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - 0011
     - 0010
     - 0110
     - 0111
     - 0101
     - 0100
     - 1100
     - 1101
     - 1111
     - 1110
     - 1010
     - 1011

Why the depth is even
  A cyclic Gray sequence changes one bit per step, so the weight of the code
  alternates between odd and even, and the sequence can close only after an
  even number of steps. A pointer of ``EB_DEPTH`` states alone would need an
  even depth. Our pointers count 2 x ``EB_DEPTH`` states, index and lap
  together, which is even at any depth, and the symmetric cut closes at any
  depth up to 8. The parameter still takes only the even depths 4, 6 and 8
  that the interface offers and whose margins are tabulated below.

Window
------

The distance of a lane is its write count minus its read count at a core
edge, the number of entries written and not yet read. The entry read at a core
edge is between d-1 and d lane cycles old for a distance d.

- The lower edge is 2. At distance 1 the entry can be less than one lane cycle
  old at the core edge, and its path to the capture register, bounded at 500
  ps, would not settle with margin. At distance 2 the entry is at least one
  cycle old.
- The upper edge is ``EB_DEPTH - 1``. At ``EB_DEPTH`` the lane would
  overwrite the entry within a cycle of its read.

The window thus spans ``EB_DEPTH - 2`` cycles of entry age.

Start and margins
-----------------

The synchronized write count lags the true count by two or three core cycles,
depending on the lane's phase. A start loads each read count with the
synchronized write count plus 3 - START, so the first read sits at distance
START, or START + 1 where the synchronizer took a third cycle. Either way the
entry read is between START - 1 + D and START + D cycles old, D being the
write pointer's path delay, and the distance estimate (synchronized write count
less read count, plus 2) reads START. START is 3 at depths 6 and 8. At depth 4
it is 2, because a start at 3 would leave the window {2, 3} no room for the
offset of 1 that random lane phases cause.

Training then holds each earlier lane back by its offset k. The lanes' clock
phases alone give some lanes k = 1 with no skew at the PHY, so k takes the
place of the lane-to-lane skew. A lane can drift START - 2 entries towards the
lower edge and ``EB_DEPTH - 1 - START - k`` entries towards the upper edge:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - EB_DEPTH
     - START
     - MAX_HOLD
     - k = 0, down / up
     - k = 1, down / up
     - k = 2, down / up
   * - 4
     - 2
     - 1
     - 0 / 1
     - 0 / 0
     - no room
   * - 6
     - 3
     - 2
     - 1 / 2
     - 1 / 1
     - 1 / 0
   * - 8
     - 3
     - 4
     - 1 / 4
     - 1 / 3
     - 1 / 2

MAX_HOLD = ``EB_DEPTH - 1 - START`` is the largest offset that keeps a lane in
the window, so training counts a lane that arrives more than MAX_HOLD cycles
after the first as missing. At the planned depth of 6 a lane may drift one
cycle down after a TRAIN, and up by two, one or none according to its offset.
Depth 8 adds room upwards only, for 68 more register bits per lane. Depth 4
keeps no whole cycle towards the lower edge, so it suits only a PHY that
retrains before any lane drifts by a cycle.

Training
--------

After a lane or core reset the pointers start for the first time at edge r+8,
r being the first core edge after the reset input rises. The reset
synchronizer releases the core read side after edge r+1, and the start waits
six more cycles, by which time the write-pointer synchronizers carry the
lanes' counts. A reset synchronizer that takes the release one edge late
moves the start to r+9. The pointers start again at edge n+2 of every TRAIN.
Reads in flight at a TRAIN are lost, which is why the front end holds all its
credits before it sends one.

A TRAIN whose start would come before the first start waits for it. The first
start then serves as the TRAIN's start, the training count still runs from
the TRAIN, and no further start follows to undo the offsets (commit a17887c).
The burst must reach the capture registers at or after the first start, so a
TRAIN sampled at edge r+g trains only with g + RL of at least 8, or 9 with
the late synchronizer. The interface asks the front end to send no TRAIN
before r+5, which meets this at RL 4 and above. After a core reset the credit
reload delays the TRAIN further.

Training aligns on data. A lane arrives with its first valid word after an
invalid one, so a burst that is already arriving when the pointers start is
not taken from its second beat, which would give an RL one too large. Its
lanes do not arrive and the training fails where the front end can see it.
Each arrived lane stalls its read pointer until the last lane arrives, so the
stall count is its offset and the latest lane keeps its start position.
Training closes when all ten lanes have arrived, when the first has been held
MAX_HOLD cycles, or at count 63. With one lane missing, the lanes held past
the last arrival step forward again by that excess, one double step per cycle,
and the result is published only when every capture register is aligned. The
TRAIN's queue entry is held for 72 cycles, past the longest of these outcomes,
and its release returns the credit that tells the front end the training is
over.

Training fails with two or more lanes missing, and also when the last
arrival comes more than 11 edges after the TRAIN, with or without a missing
lane (commit 16ff6c6). The upper bound protects the redirect queue (see
`Redirects and the read-latency range`_). The lower end of the range comes
from the restart. A training word captured at edge n+3 or later is measured
from the restarted pointers, so RL must be at least 3, and the range starts
at 4 to keep an edge in hand. Training does not reject an RL below 4.

Lap check and drift monitor
---------------------------

The capture register compares the lap bit of the entry with the read side's
own lap. A mismatch means an overflow or an underrun, with no synchronizer
lag. The lane is then invalid for that beat and its ``LANE_ERROR`` bit is set.

The drift monitor uses the distance estimate. It sets ``DRIFT_WARN`` at an
estimate of 2 or less or of ``EB_DEPTH - 1`` or more, the last distance inside
the window on one side. At depth 4 that is every position. The estimate
follows the synchronized count, so it can read one low while the synchronizer
lags by three cycles, and the lap check remains the exact test.

The lane side also compares its write count with its synchronized read count,
which lags by one or two cycles there, and raises an overflow level at a
difference of ``EB_DEPTH`` + 2 or more. The difference seen there is the
distance at the core's last read plus one, or plus two when the synchronizer
takes a cycle longer. Inside the window it is therefore at most
``EB_DEPTH`` + 1, and the level rises only when the reader is at least one
entry outside the window. The level crosses to the core through a
synchronizer, is ignored for 7 cycles after a start or a double step while the
lane's view of the read pointer settles, and sets ``IRQ_STATUS.lane_overflow``
while high.

Buffer macros
=============

Slots
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - use
     - macro
     - count
     - slots
   * - copy buffer
     - fakeram7_64x256
     - 4
     - two per subchannel, one for beat 0 and one for beat 1. Entry e uses line e
   * - scrub buffer
     - fakeram7_64x256
     - 2
     - one per subchannel. Entry e uses rows 2e (beat 0) and 2e+1 (beat 1)
   * - error records
     - fakeram_256x64
     - 2
     - one ring of 256 records per subchannel
   * - retired-row map
     - fakeram7_256x32
     - 2
     - up to 256 rows per subchannel in patrol order

Copy and scrub buffers use 24 of their 64 lines (48 rows of the scrub buffer).
Each macro is single-port.

Access schedule
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - access
     - edge
     - rule
   * - fill
     - b + RL + F_OFF for the bus beat b of a PATROL_RD or COPY_RD beat
     - fixed, from the buffer write register loaded one edge earlier
   * - redirect
     - b + RL + F_OFF for the bus beat b of the demand WR's beat
     - fixed, data read again from the WR's write-queue slot
   * - drain read
     - any edge with no fill or redirect scheduled on that macro
     - read ahead into the staging register before the write is requested
   * - record write
     - hardware event
     - wins over a register access
   * - record or map register access
     - a free edge
     - record reads wait for hardware writes, map accesses alternate with patrol lookups

Every bus beat of a subchannel belongs to at most one descriptor, because
descriptors are two edges apart and each has two beats. A fill and a redirect
are both tied to their own bus beat, so at most one write reaches a macro in
any edge. The schedule of a macro is known RL + F_OFF edges ahead, from the
descriptors already sampled, so the drain can choose a free edge. The
register port never touches the copy and scrub buffers.

The macro timing rests on the fakeram's typical-only model with a 10%
derate. Its read data appears 218 ps after the clock in that model, about 240
ps derated, and its setup is 50 ps. A drain read at edge t therefore reaches
the staging register at t+1 with over half a cycle to spare. These are
estimates until a real memory model exists.

Redirects and the read-latency range
------------------------------------

A redirect is written to the macro at n+k+RL+4 from a register loaded at
n+k+RL+3, with the same 2:1 select as a fill. Its data is read again from the
demand line's write-queue slot, which stays allocated until then. Each
subchannel keeps the hits in a redirect queue of 8 places, each with the queue
slot, the tracker entry, a no-data flag, the due edge, a flag for a WR
sampled at RL 0 and the count of reads sampled before the WR (23 bits). A hit waits from n+3 to n+RL+4, and hits are at
least two edges apart, so a new hit finds at most (RL+1)/2 rounded down
waiting, six at RL 11. The queue would first fill at RL 15.

Every redirect keeps the RL that its WR was sampled with, as a read does, so
it lands on the schedule of the fills sampled around it even when a lane
reset, a TRAIN or a register write changes ``READ_LATENCY`` in between (commit
a314226). The descriptor port register holds that RL for each descriptor. A
WR sampled at RL 0 waits for the RL of a pending TRAIN. With no TRAIN pending
it waits until every read sampled before it has been walked and the read
path has no read between capture and its fill, since a read sent before a
lane reset still fills with the old RL. A read sampled at RL 0 with no TRAIN
pending would otherwise be walked at once, and its fill, six edges after the
walk, keeps no RL schedule. It waits in the walk while the head of the
redirect queue belongs to a WR sampled before it. The command queue counts
the reads it is sent and the reads it walks, modulo 64, and each redirect
keeps the first count of its WR, so the two orders compare without a
sequence number on every descriptor. A WR's hit is in the queue from edge
n+3, by which time no read sampled after the WR has been seen by the walk.

The range of 4 to 11 is a choice of the interface. The front end sends every
read-type descriptor at a fixed lead before its burst, so RL does not follow
the DRAM's latencies, and the PHY of the testbench makes it about 8. Keeping it
at 11 or less leaves two of the redirect queue's places free for every new hit and
bounds the extra time that a redirected line holds its queue slot, RL - 4
edges beyond n+9, at 7 edges. The slot hold replaces a store of redirected
beats, which would have needed RL - 4 beats of 263 bits per subchannel.

Training fails above 11 and a ``READ_LATENCY`` write outside 4 to 11 is
ignored, so RL never exceeds 11 (commit 16ff6c6). Nothing checks the lower
bound, which is left to the front end's lead. Up to release 1.1 a WR sampled
at RL 0 with no TRAIN pending was redirected at once, and it could meet, or
land before, the fill of a read sampled before a lane reset with the old RL,
so the write was lost (design review, D4). A read sampled at RL 0 meets
the same hazard from the other side (design review, D7). Sending an
untrained subchannel TRAIN first is a traffic rule only.

Register bits
=============

The register widths of this plan at the planned depth come to about 24,500
bits. This is a count from the plan, not from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - unit
     - bits
     - basis
   * - lane_rx x 20
     - 5,080
     - pin register 33, six entries of 34, write count and Gray 8, read synchronizer 8, overflow 1
   * - eb_read x 20
     - 1,240
     - write synchronizer 8, read count and Gray 8, capture 34, distance 4,
       overflow synchronizer, settle timer and flags 8
   * - deskew x 2
     - 280
     - first-valid edges, offsets, RL, timers
   * - rs_decoder x 8
     - 1,200
     - syndrome stage 80 and correct stage 70 per codeword
   * - read_path x 2
     - 1,120
     - line-status stage, read-return port register, descriptor pipeline
   * - cmd_queue x 2
     - 1,856
     - 16 entries of 52 bits, two port stages and the descriptor's RL
   * - write_path x 2
     - 6,580
     - input register, queue of 8 beats, source register, PHY write
       registers, the write's RL, redirect queue of 8 x 17 and redirect
       register of 264
   * - tracker
     - 4,784
     - 24 entries, four staging registers of two beats, six buffer write registers
   * - patrol, sparing
     - 200
     - positions, timers, map pointers
   * - error_log
     - 1,578
     - 88 counters of 16 bits, ring pointers, record registers
   * - regs, mgmt_bridge
     - 600
     - registers and bundles
   * - total
     - 24,518
     -

At 0.3645 um2 for the scan flop SDFHx1, the registers alone need about 8,900
um2. The first cell estimate below (7,400 um2) predates this count and is
likely to be low. The measured figure of the first synthesis replaces both.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - clock
     - period
     - setup / hold uncertainty
     - sinks
   * - core_clk
     - 1.000 ns, 0.909 ns at DDR5-8800
     - 30 / 10 ps
     - most registers, all ten SRAMs
   * - lane_clk_i
     - 1.000 ns, 0.909 ns at DDR5-8800, asynchronous to all others
     - 40 / 10 ps
     - one lane slice
   * - mgmt_clk
     - 4.000 ns, asynchronous
     - 100 / 10 ps
     - mgmt half of ``mgmt_bridge``
   * - scan_clk
     - 10.0 ns, shift mode only
     - 100 / 10 ps
     - every register, through its domain's ``clock_mux``

Each domain root has a ``clock_mux`` beside its pin that selects scan_clk when
``scan_mode`` is 1. The functional mode sets ``scan_mode`` to 0 by case
analysis, and the shift mode defines scan_clk alone.

Crossings
---------

Every crossing is a synchronizer or a held bundle. Each has a
``set_max_delay -ignore_clock_latency`` bound and a ``set_false_path -hold``
on the same path, and no clock groups are used.

.. list-table::
   :header-rows: 1
   :widths: 26 32 10 32

   * - crossing
     - from, to
     - bound
     - reason for the bound
   * - write Gray pointer (x20)
     - lane_rx Gray register, eb_read synchronizer first flop
     - 600 ps
     - the requirement's limit, with 150 ps bit-to-bit spread read by a project script
   * - read Gray pointer (x20)
     - eb_read Gray register, lane_rx synchronizer first flop
     - 600 ps
     - the same
   * - buffer data
     - elastic-buffer entries through the read mux, capture and lap-error
       registers
     - 500 ps
     - keeps an entry one cycle old settled at distance 2. The requirement allows 800 ps
   * - lane overflow level
     - lane_rx overflow register, eb_read synchronizer
     - 800 ps
     - a level, any bound under a cycle will do
   * - register request
     - mgmt request level and bundle, core synchronizer and core registers
     - 800 ps
     - the bundle settles with its level, two core cycles before it is used
   * - register acknowledge
     - core acknowledge level and response bundle, mgmt synchronizer and registers
     - 800 ps
     - the same, in the other direction
   * - core ready
     - core half's ready register, mgmt synchronizer
     - 800 ps
     - a level
   * - interrupt
     - core interrupt register, mgmt synchronizer
     - 800 ps
     - a level
   * - reset inputs
     - reset ports, their reset synchronizers (lane_rst_n also to its core copy)
     - 800 ps
     - assertion is asynchronous and release is synchronized. The raw resets reach nothing else
   * - scan lockup latches
     - a lockup latch, the next domain's first scan flop
     - 800 ps
     - carries no data in functional mode but joins two asynchronous clocks

Both flops of every Gray-pointer synchronizer sit in the lane slice beside the
buffer. There is no multicycle path and no false path inside one clock.

Resets
------

Every functional register has a synchronous reset from its domain's
``reset_sync``, because the ASAP7 scan flops have no asynchronous reset.
``reset_sync`` itself uses flops with an asynchronous clear, so a reset
asserts at once and releases after two edges. There are 23 reset
synchronizers, one each for core, mgmt and the 20 lanes, and one core copy of
``lane_rst_n``. What each reset does alone, and its 32 ns minimum, is given in
the interface specification, section Resets.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers,
because the parent balances core_clk across the die and the PHY budgets the
lane trees. An input delay is therefore the budget plus the mean insertion of
its clock, and an output delay the budget less it, and the constraints state
every port delay against that mean arrival. The registers on port paths must
arrive within max(5% of the period, 30 ps) of their clock's mean at every
corner, 50 ps at 1000 ps and 45 ps at 909 ps, so the south-edge port
registers of core_clk get a branch of their own balanced to the mean. The
budgets of each grade are given in `Port budgets per grade`_.

Clock trees
===========

core_clk
--------

core_clk enters mid south. Its tree is a designed trunk and then leaf trees.
The targets at SS, 0.63 V, 100 C with OCV are 350 ps insertion and 80 ps
skew. We aim at 330 ps and 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - level
     - element
     - budget (ps)
     - total (ps)
   * - 1
     - ``clock_mux`` at the pin
     - 50
     - 50
   * - 2
     - root buffer
     - 38
     - 88
   * - 3
     - trunk: riser to a quarter of the height, then two repeater stages east
       and west on M6 and M7 with a double-width, double-space rule
     - 80
     - 168
   * - 4
     - branch buffer
     - 35
     - 203
   * - 5
     - clock gate, ICGx2 or stronger, test enable on ``scan_en``
     - 43
     - 246
   * - 6
     - leaf buffer, at most 24 sinks within 10 um
     - 60
     - 306
   * - 7
     - leaf wire to the clock pins
     - 24
     - 330

The trunk runs east-west at about a quarter of the core height, over the lane
slices and the codec where most sinks are. Its arms reach 165 um each way, and
no logic sink is more than about 35 um from it, so two repeater stages serve
each arm. The mux, gate and leaf levels alone take 177 ps, so the trunk and
branch must stay within the 115 ps that remain after the root. Registers with
no clock gate take a buffer sized to match the gate's delay, to keep them
balanced with the gated ones.

Two branches leave the root on their own:

- The SRAM branch rises through each macro channel to the clock pins at the
  top of the macros, about 80 um above the trunk, and is balanced to the
  register tree.
- The port-register branch serves the front-end and PHY write port registers
  along the south edge. It is balanced to the mean arrival of the register
  tree within 45 ps at every corner, the limit at 909 ps.

As built
--------

The tree builder makes the core tree from the output of ``clock_mux``,
whose cell is first moved to the centre of its sinks, so no trunk is drawn
by hand. Every buffer of the trees and every clock gate is LVT. With the RVT
cells that the tree builder chose, the latest core register had 366.6 ps of
insertion at SS (run 009). The SRAM clock pins come off the clock while the
tree is built, and each then gets a buffer of its own beside its pin, hung
on the nearest register leaf. The port registers have no branch of their
own. Sign-off's port-skew check holds them within 50 ps of the mean arrival
at every corner, and they stayed within 11 ps (run 009).

The SRAMs need 50 ps of hold at their inputs at every corner, and at the
register leaves that hold was padded in full. After the tree is built, each
SRAM's clock buffer is therefore moved up its tree one buffer level at a
time, while the SRAM's inputs keep 20 ps of setup at SS and its clock pin
stays within 15 ps ahead of the latest core register on placement
estimates. Routing brought the SRAM clocks about 50 ps earlier than that
estimate, and a bound of 65 ps put the skew over every core_clk sink at
125.8 ps (run 012), hence the 15 ps. Hold repair alone may use the kit's hold
delay cells (HB1xp67 to HB4xp67), which the bar on every xp cell otherwise
keeps out; with them and a hold margin of 5 ps over the constraints'
uncertainty, the hold cells fell from 18,809 (run 011) to 10,613 (run 013).

In shift mode scan_clk drives every tree, and the lane and management trees
are short beside the core tree. scan_clk reaches the 22 multiplexers over one
tree of its own:

- The pin's input buffer (BUFx12f) is the root, on the south edge at the pin.
  The core and management multiplexers tap it directly.
- A trunk of BUFx12f runs east and west along the south edge, one buffer
  every 60 um, so no lane multiplexer is more than 30 um from a trunk buffer.
- Each lane multiplexer taps the nearest trunk buffer. The tap is padded at
  the multiplexer with BUFx2 until the lane's registers are clocked, at SS on
  placement estimates, within 10 ps of the core registers of its read side.
  The management tap is padded to the request synchronizer in the same way.

The functional roots carry no padding, so each lane tree is as short as its
own tree allows (about 100 ps at SS, against 285 to 309 ps in release 1.0,
when the shift balance sat at the functional roots). The trunk is common to
every register only up to the root, so registers behind different
multiplexers still differ in the latency after it. The port registers do not
gain even that much, because an input's delay counts from the clock at its
reference pin with no credit for a common path. Their hold cells depend on
the total scan_clk insertion, which is now about 300 ps at SS against about
830 ps before.

The global-route estimates clock the latest core register about 30 ps later
at FF than extraction of the routed layout does (219.3 against 188.0 ps,
run 016). Hold is therefore repaired in the clock tree stage on placement
estimates, which were within 5 ps of extraction, and in the ECO stage on the
extracted routes, and not on the global routes.

Lane trees
----------

Each lane_clk has a local tree inside its slice, with about 250 sinks. The
limits are 350 ps from the pin and 80 ps skew.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - element
     - budget (ps)
   * - ``clock_mux`` at the pin
     - 50
   * - root buffer
     - 38
   * - leaf buffers, at most 24 sinks each (about 11 leaves)
     - 60
   * - leaf wire inside the 14.4 um slice
     - 24
   * - total
     - 172

The lane domain needs no clock gate, because every entry is written each
cycle. The skew inside one slice stays under 30 ps. The core_clk sinks of a
slice (capture register, PHY write and read-return registers) hang on the core
tree.

Floorplan
=========

Outline
-------

The core is 3:1 with the long edge south, at 52% utilization of standard
cells and macros over the core. The ten macros take

- 6 x 33.25 x 46.8 = 9,336.6 um2 (fakeram7_64x256),
- 2 x 16.72 x 42.0 = 1,404.5 um2 (fakeram_256x64),
- 2 x 8.36 x 42.0 = 702.2 um2 (fakeram7_256x32),

or 11,443.3 um2 in all. With a cell area A, the core area is (A + 11,443.3) /
0.52, its width the square root of three times that, and its height a third of
the width.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cell area
     - value
     - core
   * - first estimate of this plan
     - 7,400 um2
     - 36,237 um2, 329.7 x 109.9 um, set on the grids as 330.05 x 110.16 um
       (6,112 sites by 408 rows)
   * - measured, synthesis with the scan swap
     - about 16,150 um2 placed (run 011)
     - 53,585 um2, 403.38 x 132.84 um (7,470 sites by 492 rows), 51.5%
       placed

The measured figure replaces the estimate when the first synthesis has run,
and the outline is frozen at RTL freeze. Each 1,000 um2 of cells adds 1,923
um2 of core, about 8.7 um of width and 2.9 um of height near this size. The
die adds 1.08 um on every side. The figures below are for the first
estimate, and they scale with the outline.

SRAM row
--------

The macros form one row flush with the north edge of the core. Their pins
sit on one vertical edge, on M4, with the read data in the lowest 12 um and
the write data next above, nearest the logic. The clock, enables and address
sit at the top. Macros are mirrored in pairs (MY then R0 from the west) so
that two pin edges face one channel. A channel of 10.8 um holds the pin
escapes and about five hold buffers per input pin: two 64x256 macros have 528
input pins, and 5 x 528 hold buffers of 0.058 um2 at 60% density over the 32
um of data pins need 8 um. Backs of neighbouring macros are 2.16 um apart (two
halos of 1.08 um). Subchannel 1 mirrors subchannel 0, and the two map macros
face each other across the centre.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 30

   * - macro
     - master
     - x from west (um)
     - orientation
     - pins face
   * - copy beat 0, subchannel 0
     - fakeram7_64x256
     - 0.00
     - MY
     - channel at 33.25
   * - copy beat 1, subchannel 0
     - fakeram7_64x256
     - 44.05
     - R0
     - channel at 33.25
   * - scrub, subchannel 0
     - fakeram7_64x256
     - 79.46
     - MY
     - channel at 112.71
   * - records, subchannel 0
     - fakeram_256x64
     - 123.51
     - R0
     - channel at 112.71
   * - map, subchannel 0
     - fakeram7_256x32
     - 142.39
     - MY
     - centre channel, 150.75 to 179.30
   * - subchannel 1
     - the same
     - mirrored about 165.02
     - R0 and MY swapped
     - mirrored

The 64x256 macros span y 63.36 to 110.16 and the others 68.16 to 110.16. A
1.08 um halo below the row leaves the logic band from 1.08 to 62.28 um.

Pins
----

All 2,690 signal pins sit on the south edge on M5, in the spine's order from
lane 0 in the west. At every second M5 track (96 nm) they need 258 um of the
330 um edge, which has 6,875 M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 24 22 14 40

   * - group, west to east
     - x (um)
     - pins
     - contents
   * - lane slices 0 to 9
     - 0 to 144, 14.4 each
     - 130 or 66
     - lane_clk[i], its 32 PHY read bits and valid, its 32 PHY write bits,
       and for devices 0 to 7 that device's 32 bits of ``fe_rd_data`` and of
       ``fe_wr_data``
   * - control, subchannel 0
     - 144 to 154.8
     - 102
     - ``phy_wr_en``, ``fe_rd`` valid, tag and status, ``fe_wr`` valid and
       ready, ``fe_cmd_*`` and ``fe_req_*`` of subchannel 0
   * - centre
     - 154.8 to 175.2
     - 142
     - core_clk in the middle, resets, ``fe_ready``, mgmt_clk and the register
       port, scan_clk and the scan ports
   * - control, subchannel 1
     - 175.2 to 186.0
     - 102
     - as for subchannel 0
   * - lane slices 10 to 19
     - 186.0 to 330.0, 14.4 each
     - 130 or 66
     - as for lanes 0 to 9

A data slice needs 12.48 um for its 130 pins at the 96 nm pitch, within its
14.4 um. Pins on M7 stay free as a reserve.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - region
     - y (um)
     - contents
   * - pin band
     - 0 to 1.08
     - placement blockage
   * - lane slices
     - 1.08 to 25.38
     - one fence per lane, 14.4 um wide, with its pin register, buffer, both
       synchronizers, read mux, capture register, PHY write register and the
       device's read-return and write-data port registers
   * - control and centre, south
     - 1.08 to 25.38
     - port registers of each subchannel, and in the centre the tracker's
       comparators and entry addresses beside the command port registers, the
       reset synchronizers and the register bridge
   * - codec band
     - 25.38 to 43.74
     - decoders and encoders as bit slices above their lanes
   * - buffer logic band
     - 43.74 to 62.28
     - write-data queues, redirect queues, staging registers, line-status stage,
       buffer write registers beside each channel
   * - centre column
     - 25.38 to 62.28
     - descriptor queues, patrol and sparing control, registers, error log
   * - SRAM row
     - 62.28 to 110.16
     - macros, channels and the centre channel

A lane slice holds about 414 register bits, 151 um2 of scan flops. With half
as much again of logic at 65% density it needs 348 um2, so 24.3 um (90 rows)
at its 14.4 um width. Macro halos and the pin band are placement blockages,
written as queries in the floorplan script.

Power grid and IR drop
======================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - layer
     - shape
     - use
   * - M1, M2
     - 18 nm rails on every row, 0.54 um pitch per net
     - standard-cell rails
   * - M5
     - 0.12 um straps in VDD and VSS pairs, 5.4 um pitch
     - over the logic and the macros, joined to the macros' M4 supply pins
   * - M6
     - 0.288 um stripes in pairs, 5.4 um pitch
     - mesh
   * - M7
     - 0.544 um stripes in pairs, 10.8 um pitch
     - the block's supply pins, fed by the parent from above

Static IR drop must stay within 3% per rail. We budget against the slow
corner's 0.63 V, which gives 18.9 mV. The parent's grid above M7 carries its
own share of the drop, so the whole 3% belongs to this block below its M7
pins.

The current is an allowance of 100 mW of logic at 1 GHz over about 24,000
um2 of logic area (6.0 uA/um2 at 0.7 V), plus 3 mW per SRAM. Both are to be
replaced by the power analysis of the workload run and by sign-off's static
IR analysis. The hand estimate below uses the kit's layer and via resistances
and the worst point of each level, added as if they met at one point.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - level
     - basis
     - drop (mV)
   * - M1 and M2 rails between M5 straps
     - 3.2 uA/um over 5.4 um, 27.8 ohm/um
     - 0.33
   * - via stack from M2 to M5
     - 17.5 uA through 46 ohm
     - 0.80
   * - M5 strap between M6 stripes
     - 32 uA/um over 5.4 um, 3.9 ohm/um
     - 0.45
   * - vias M5 to M6
     - 175 uA through two cuts
     - 1.02
   * - M6 stripe between M7 stripes
     - 32 uA/um over 10.8 um, 1.3 ohm/um
     - 0.62
   * - vias M6 to M7
     - 350 uA through four cuts
     - 0.71
   * - logic area, total
     -
     - 3.9
   * - worst SRAM (fakeram7_256x32, 3 mW on 351 um2, one strap pair)
     - 4.3 mA through one M5 pair and its M6 crossings
     - 7.8
   * - both, added
     -
     - 11.7, against 18.9

The narrow map macro concentrates 3 mW on 8.36 um of width, and it is the
worst point. At the 5.4 um pitch at least one strap pair crosses it. The 7.2
mV left over covers the error of the power allowance. The SRAM figures rest
on the requirement's 3 mW assumption, because the fakeram model has no power
data that we can trust, so they are estimates.

Scan
====

There are 24 chains. They hold about 24,100 scan flops (the register bits
less about 410 synchronizer flops), so about 1,000 per chain, balanced within
5%. At 10 ns a full load takes about 10 us.

- The flops are swapped for scan flops after the floorplan, and the chains are
  stitched by location after a first global placement.
- Once the clock trees are built, each chain segment between lockup latches
  is stitched again with the same flops, one clock leaf net after another,
  from the leaf with the latest mean arrival to the earliest. A flop's scan
  predecessor then sits on its own leaf or on one clocked no earlier, and
  the link needs no hold cell. Stitched by location, 3,916 hold cells served
  scan inputs (release 1.0); stitched by leaf, 126 (run 016).
- A chain changes clock domain only through a lockup latch, and the flops of
  one lane slice stay together in one run.
- No chain ends on a synchronizer's first stage. Reset and data
  synchronizers are left out of the chains.
- ``scan_en`` gets a buffer tree of its own.
- In shift mode every domain runs on scan_clk through its ``clock_mux``.
  Synchronous resets sit in the functional data path, so a reset does not
  disturb a shift.
- A scan-shift simulation flushes every chain.
- The shift constraints set the hold of every synchronizer's first stage
  false. Those flops are out of the chains, and every scan input is driven
  by the chain before it through buffers and lockup latches only, which the
  floorplan check traces for all 24 chains and every scan flop. What a first
  stage captures during a shift therefore never reaches a scan output. Hold
  repaired there anyway padded single Gray bits to 172 ps of spread at SS
  (run 010).

Functional ECO
==============

Release 1.2 was release 1.1's layout with the D4 change of the write path,
made as a functional ECO on release 1.1's routed database. The base was
rebuilt from committed copies of release 1.1's sources, the current RTL was
synthesized in full, and the fan-in cones of the endpoints whose logic
differed were copied into the base's database. The new cells were legalized
with every base cell locked, and only the touched nets were routed again.
D4 took 267 cells in the cones of four registers (0.32%). The ECO's scripts
and the base's sources are no longer in the tree and stay at tag v1.2. The
2.0 layout is built afresh from ``rtl/`` and carries spare cells for
metal-only ECOs (see `Spare cells`_), as is release 2.2's layout.

Speed grade DDR5-8800
=====================

The block has a second speed grade, DDR5-8800, with core_clk and every
lane_clk at 1.1 GHz. One layout, built at the faster grade's 909 ps, is signed
off under both grades, and one RTL serves both. mgmt_clk (4 ns), scan_clk
(10 ns), the clock uncertainties, the port budgets in ps, the outline and
every other target are those of DDR5-8000. The functional constraints take
the period from ``SCRB_GRADE`` (8000 for 1000 ps, 8800 for 909 ps).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - grade
     - core_clk, lane_clk
     - corrected data per core cycle
     - throughput per channel
   * - DDR5-8000
     - 1000 ps (1.0 GHz)
     - 512 bits
     - 64 GB/s
   * - DDR5-8800
     - 909 ps (1.1 GHz)
     - 512 bits
     - 70.4 GB/s

What stays in cycles
--------------------

Every cycle count of the interface stays as it is: read return at n+RL+4,
PHY write data at n+8, the credits and the queue depths. The demand read
latency target is 14 core cycles in both grades, which is 14 ns at DDR5-8000
and 12.7 ns at DDR5-8800. The sizes derived in cycles elsewhere in this plan
(pipeline stages, redirect queue, training window) therefore hold for both.

Port budgets per grade
----------------------

The budgets outside the block are fixed in ps, so the faster grade takes its
91 ps out of the time left inside. The figures below are the period less the
outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - ports
     - clock
     - outside, max (ps)
     - inside at DDR5-8000 (ps)
     - inside at DDR5-8800 (ps)
   * - PHY read (``phy_rd_*``)
     - lane_clk_i
     - 450 (min 40)
     - 510
     - 419
   * - PHY write (``phy_wr_*``)
     - core_clk
     - 500
     - 470
     - 379
   * - front end, in and out
     - core_clk
     - 550
     - 420
     - 329
   * - register port
     - mgmt_clk
     - 1,600
     - 2,300
     - 2,300

The front-end ports are the tightest. Release 1.2's ``fe_req_addr`` output
used 332 ps inside the block, 3 ps more than DDR5-8800 leaves. The sign-off
holds the port registers within max(5% of the period, 30 ps) of their
clock's mean arrival, which is 50 ps at 1000 ps and 45 ps at 909 ps. We aim
at 15 ps in both.

Elastic-buffer margins per grade
--------------------------------

The margins of `Start and margins`_ are in entries, and they are the same in
both grades for a given offset k. The offset itself comes from the PHY's
lane-to-lane skew, which is given in ps, so the same skew can give a larger k
at the faster grade. A skew of one period or less keeps k at 1 or less, and
that bound falls from 1,000 ps to 909 ps. The hold window of MAX_HOLD edges
shrinks from 2.0 ns to 1.82 ns at depth 6.

For example, a PHY skew of 950 ps gives k = 1 at 1000 ps but k = 2 at 909 ps.
At depth 6 that lane then sits at distance 5, the upper edge of the window,
with no whole entry of room upwards.

The PHY's limits in ps are the cycle margins times each grade's period.
The skew that training always accepts is MAX_HOLD - 1 cycles (see the
interface specification, section Training).

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - EB_DEPTH
     - grade
     - skew always accepted (ps)
     - MAX_HOLD window (ns)
     - drift down / up for k = 0, 1, 2 (ps)
   * - 4
     - DDR5-8000
     - 0
     - 1.0
     - 0 / 1,000; 0 / 0; no room
   * - 4
     - DDR5-8800
     - 0
     - 0.909
     - 0 / 909; 0 / 0; no room
   * - 6
     - DDR5-8000
     - 1,000
     - 2.0
     - 1,000 / 2,000; 1,000 / 1,000; 1,000 / 0
   * - 6
     - DDR5-8800
     - 909
     - 1.82
     - 909 / 1,818; 909 / 909; 909 / 0
   * - 8
     - DDR5-8000
     - 3,000
     - 4.0
     - 1,000 / 4,000; 1,000 / 3,000; 1,000 / 2,000
   * - 8
     - DDR5-8800
     - 2,727
     - 3.64
     - 909 / 3,636; 909 / 2,727; 909 / 1,818

At the planned depth of 6, a PHY whose lane-to-lane skew stays within one
period keeps every lane at k = 1 or less, so each lane may drift one period
either way after a TRAIN: 1,000 ps at DDR5-8000 and 909 ps at DDR5-8800.

SRAM power and IR drop
----------------------

The SRAM power scales with the clock: 3.0 mW each at 1.0 GHz and 3.3 mW each
at 1.1 GHz, 30 and 33 mW for the ten macros. Both rest on the requirement's
assumption, because the fakeram model has no power data. The IR drop limit of
3% per rail applies at both grades. Scaled by 1.1, the worst SRAM's share of
the hand estimate in `Power grid and IR drop`_ becomes 8.6 mV, and with the
logic allowance scaled as well the total becomes 12.9 mV, against 18.9 mV.

Synchronizer resolution
-----------------------

The resolution time of a two-flop synchronizer is the time its first stage
has to settle before the second stage samples it: the capture clock's period
less the first stage's clock to Q, the path to the second stage, the second
stage's setup and the skew between the two clock pins, with the derates of
the functional constraints. It is the setup slack of the path between the
stages plus the clock's setup uncertainty. At 909 ps
every core_clk and lane_clk synchronizer loses 91 ps, so its MTBF falls by a
factor of e^(91 ps / tau), tau being the resolution time constant of the
flip-flop. The kit gives no tau for its flip-flops, so we report the time
and not the MTBF. The mgmt_clk synchronizers keep their time.

``make sync-resolution`` reads every synchronizer (first stages
``*_sync.meta*``, and ``stage[0]`` of each ``reset_sync``) at SS under each
grade's constraints and writes the table ``build/tables/sync_resolution.rst``.
The figures below were read on the 2.0 layout of run 023 (layout sha1
ddacb0d50ef5) with the SS parasitics of its DDR5-8800 sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 28 12 8 13 13 13 13

   * - synchronizers
     - clock
     - count
     - DDR5-8000 min (ps)
     - DDR5-8000 mean (ps)
     - DDR5-8800 min (ps)
     - DDR5-8800 mean (ps)
   * - lane write pointer
     - core_clk
     - 80
     - 836.0
     - 870.1
     - 745.0
     - 779.1
   * - lane read pointer
     - lane_clk_i
     - 80
     - 866.4
     - 875.2
     - 775.4
     - 784.2
   * - lane overflow
     - core_clk
     - 20
     - 824.3
     - 861.9
     - 733.3
     - 770.9
   * - management request
     - core_clk
     - 1
     - 861.9
     - 861.9
     - 770.9
     - 770.9
   * - management acknowledge, ready, interrupt
     - mgmt_clk
     - 3
     - 3,872.9
     - 3,877.2
     - 3,872.9
     - 3,877.2
   * - reset, core_clk (core and the core copy of the lane reset)
     - core_clk
     - 2
     - 865.6
     - 867.2
     - 774.6
     - 776.2
   * - reset, mgmt_clk
     - mgmt_clk
     - 1
     - 3,864.6
     - 3,864.6
     - 3,864.6
     - 3,864.6
   * - reset, lanes
     - lane_clk_i
     - 20
     - 860.4
     - 864.6
     - 769.4
     - 773.6

On release 1.2's layout the least times were 698.0 ps (write pointer, lane
11, with two hold buffers of 62 ps between its stages) and 679.0 ps (the
core copy of the lane reset, its stages 36 um apart) at DDR5-8800; on the
2.0 layout the least is 733.3 ps (a lane overflow synchronizer).

Closure policy
--------------

We close timing at 909 ps in this order:

- SLVT first. Release 1.2 used SLVT for 2.4% of its cells, and the limit is
  28%.
- Then sizing, placement, and useful skew on named registers.
- An RTL change may only move logic across existing registers or duplicate
  it, and never changes a latency.

The SRAM inputs met setup at 1000 ps only because each SRAM clock was
advanced (see `As built`_), and at 909 ps they were estimated to miss by
about 71 ps (run 022 measured -15.7 ps on release 1.2's layout). We fix
those paths with SLVT cells rather than by moving the SRAM clocks back, which
would add hold cells on the 1,816 SRAM input pins. Closure may add about 500
um2 of cells, spare cells included, and the final utilization must stay at
54% or less.

Closure at 909 ps
-----------------

Release 1.2's layout, timed at 909 ps before any change (run 022), misses
setup at SS on 137 endpoints by up to 40.6 ps (1,264 ps in all), and TT, FF,
hold and shift pass. The misses lie in the tracker (77), the two write paths
(46), the two command queues (9), the patrol unit (3), one deskew and one
elastic-buffer read. On 132 of them the launch clock arrives 5 to 72 ps
after the capture clock, more than the miss: release 1.2's tree spent that
offset where 1000 ps left room. Their data paths are deep (2 to 27 cells,
16.5 in the median) but short (90 um of wire in the median), and none starts
or ends at a port. The worst path into an SRAM input is at -15.7 ps, not the
-71 ps estimated, and the request port's ``fe_req_addr`` outputs miss by
2.7 ps at most.

No path calls for RTL, so the 2.0 layout is built afresh at 909 ps from the
same RTL, and each step meets the grade's period:

- Synthesis at 909 ps (its estimate of the layout meets it with 1 ps to
  spare).
- The regions, SRAM row, pins and port-register placement of release 1.2.
  The request port's outputs come from registers with nothing after them
  but the inverter that the QN-only scan flip-flop needs and the port's
  buffer.
- Setup repair with threshold swaps ahead of upsizing at placement, after
  the tree and on the global routes. SLVT stays the repair's choice, path
  by path; the 2.0 layout uses it for 4.5% of its 98,000 standard cells
  (about 4,400, against 2.4% in release 1.2 and the limit of 28%).
- The clock trees as in release 1.2: the tree builder bounded at 40 ps of
  skew from the clock multiplexer, the SRAMs hung on the register tree with
  their clocks advanced, the lane and management trees delayed to the core
  tree's latency. No register gets useful skew by hand, so the trees keep
  the 80 ps target without exceptions.
- The routed ECO stage keeps 10 ps of setup at SS and 3 ps of hold on the
  extracted routes.

Area stays inside the outline: the 2.0 layout fills 51.7% of the core when
placed and 52.7% when routed (release 1.2: 51.6% and 52.8%), spare cells
included.

Spare cells
-----------

The 2.0 layout carries spare cells for metal-only ECOs, placed after scan
stitching by ``flow/spares.tcl``. There are 27 clusters of 20 cells, 540
cells in all: 18 on a 50 um grid over the standard-cell rows, and nine beside
the units whose logic is the likeliest to change (the two write paths, the
two command queues, the two read paths, the tracker twice and the patrol
unit).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - per cluster
     - note
   * - NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO21x1, OA21x2, INVx2, BUFx2
     - 2 each
     - RVT
   * - XOR2x1
     - 1
     -
   * - SDFHx1
     - 2
     - clocked by core_clk, data inputs tied low, out of the scan chains
   * - TIELOx1
     - 1
     - ties every data input of the cluster low

A cluster takes 2.52 um2, and the 27 take 68.1 um2 (0.13% of the core), out
of the 500 um2 allowed for closure. Every spare gate and its tie net are
dont_touch, so no repair sizes, buffers or removes them. The spare
flip-flops hang on the core clock's root net before the tree is built, so
the tree builder gives them leaves (a dont_touch sink would stop it) and the
sign-off finds every register clocked; they add 54 sinks to core_clk.

Patched sources and release 2.2
===============================

``rtl/`` and ``tb/`` stay as first released. Every change since is a patch
in ``patches/``, applied in the order of ``patches/series`` to a copy in
``build/src`` that synthesis, the layout, the sign-off and the own checks
read, and that make writes again at each call:

- ``rtl_training_lower_bound.patch``: a training whose latest arrival is
  below 4 fails as one above 11 does (design review, D6).
- ``rtl_late_read_order.patch``: reads and redirects sampled at RL 0 wait
  for the redirects and reads of the descriptors before them (design
  review, D7; `Redirects and the read-latency range`_).
- ``tb_training_and_redirects.patch`` and ``tb_lane_reset_redirects.patch``:
  the tests of both (verification notes).

Release 2.2's layout is built afresh from the patched RTL at 909 ps with
the settings of the 2.0 layout. Release 2.1 had taken the D6 change as a
metal-only ECO on the 2.0 layout, with 5 spare cells and 13 nets routed
again, and it missed setup at DDR5-8800 by 28.0 ps because the nearest spare
clusters lie 12 and 17 um from the taps. The ECO's scripts stay in ``eco/``
with release 2.1's configurations; the new layout needs none of them, and
they run at commit bbab575.

Estimates and pending figures
=============================

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - figure
     - value
     - source and status
   * - cell area
     - 7,400 um2
     - first estimate. Measured: 17,888 um2 of standard cells routed (run
       011)
   * - cell count
     - 83,392
     - synthesis at EB_DEPTH 6, frozen RTL (run 013); 105,860 standard
       cells routed, 10,613 of them hold cells. This measured size is the
       planned size; it is about 1.6 times the specification's estimate of
       53,000 instances
   * - register bits
     - 24,518
     - derived in this plan; synthesis has 24,557 registers (run 013)
   * - core outline
     - 330.05 x 110.16 um
     - derived from the first estimate. Built: 403.38 x 132.84 um, 51.6%
       placed and 53.8% final (run 013)
   * - SRAM read delay and setup
     - 240 ps, 50 ps
     - fakeram typical-only model with 10% derate, estimate
   * - SRAM power
     - 3.0 mW each at 1.0 GHz, 3.3 mW at 1.1 GHz
     - the requirement's assumption scaled with the clock, estimate
   * - logic power
     - 100 mW
     - allowance. Sign-off: 105.0 mW in the workload, SRAMs included (run
       011)
   * - IR drop
     - 11.7 mV worst
     - hand estimate. Sign-off: 6.94 mV (0.99%) on VDD at the map SRAM,
       supplies ideal at the M7 pins (run 011)
   * - core_clk insertion and skew
     - 330 ps, 60 ps
     - budget. Measured at SS: 329.8 ps and 39.7 ps (run 011)
   * - read latency
     - 4 to 11
     - the interface's range, set by the front end's lead. Training and
       register writes hold the upper bound (commit 16ff6c6)
