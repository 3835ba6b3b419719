============================
Firethorn-SCRB design review
============================

The plan was reviewed against concrete failing cases before design work
started, and the tracker, reset and training rules were reviewed again after
they changed. Each row gives a case that broke an earlier version of the plan,
its severity, the fix now in the implementation plan and the interface
specification, and the test or run that must show the fix.

Tests are named by the top-level testbench's plusargs (for example
``test=phase +phase=K``), and models by their Murphi files. The testbench and
the physical runs are being written. A row is settled only when its test has
run and its result is recorded with the runs.

The third table lists the places where the RTL as built departs from the
plan's intent or leaves a hazard that the interface covers only by a rule on
the front end or software. Every row there is open until the RTL or the plan
changes.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - A single-port buffer macro gets two accesses in one edge. A COPY_RD fill
       lands a fixed time after its bus beat while the drain of another line
       reads the same macro for its COPY_WR, and a demand write redirected one
       edge after its descriptor writes the macro at yet another edge.
     - high
     - Fixed schedule. Fill and redirect both write at their own bus beat +
       RL + F_OFF, and a write beat has no fill. Redirect data is read again
       from the demand line's write-queue slot, which stays allocated until
       then. The drain reads ahead into a staging register in an edge with no
       write, before the write is requested.
     - model/tracker_pipeline.m. bench: planned (fill, redirect and drain
       aimed at one macro in one edge, data checked on S)
   * - R2
     - A demand read of L on the spare returns stale data. The copy's write D0
       reaches S and COPY_DONE(L) goes out. A demand write W1 to F:L, sent
       before the front end saw COPY_DONE, re-arms the entry. The front end
       switches L to S and reads it before the repeated write lands, and gets
       D0 as clean.
     - high
     - A third message, RETIRED(L). The front end holds demand accesses of L
       from COPY_DONE(L) until RETIRED(L).
     - model/copy_messages.m. test=copy with W1 in every edge around COPY_DONE
   * - R3
     - A re-armed copy entry never retires. ACK(L) arrives while the repeated
       write is pending and COPY_DONE is sent only once, so no second ACK
       comes. Each such line leaks an entry, and the copy stalls after 24.
     - medium
     - ACK sets a sticky bit. The entry retires once the bit is set and no
       write is pending or in flight, and then sends RETIRED(L).
     - model/copy_messages.m and model/tracker_pipeline.m (leak and
       deadlock). test=copy of a whole range under writes to the lines in flight
   * - R4
     - A core reset alone replays the last register access. With a toggle
       handshake the mgmt side's request toggle stays 1 while the core side's
       toggles reset to 0, so the core repeats the write and the mgmt side
       sees an acknowledge that it did not ask for.
     - high
     - A four-phase level handshake whose two levels reset to 0, so a reset
       only lowers a level. After a reset each half waits for the other's
       level to be low. The mgmt half answers an access during a core reset
       with mgmt_err and makes no access.
     - test=resets with core_rst_n and mgmt_rst_n each alone, after an odd
       and an even number of accesses, and in each cycle of a handshake
   * - R5
     - A core reset alone leaves the front end holding the block's requests
       and credits. A queued SCRUB_WR is answered after the reset and writes
       data that the block no longer holds, and the two credit counts
       disagree.
     - high
     - New output fe_ready, low from the first edge of a core reset until the
       credits are reloaded. While it is low the front end discards the
       block's requests, zeroes both credit counts and routes unretired lines
       to F.
     - test=resets with writebacks and descriptors outstanding, then full
       traffic with data checked
   * - R6
     - A lane reset alone completes the reads in flight as poisoned, but their
       bursts can still arrive. Matching bursts to reads in order then gives
       every later read the previous line's data as clean.
     - high
     - Bursts are matched to descriptors by their expected edge n+RL. A read
       whose edge passes without a burst completes with status 3 at its
       scheduled edge, and a beat that no descriptor expects is dropped and
       counted.
     - test=resets with lane_rst_n asserted in every edge between a read
       descriptor and its burst
   * - R7
     - Six-state Gray pointers cannot show overflow. Through a synchronizer
       lag of two or three cycles, an overflow or an underrun reads the same
       as the legal distances 1 and 5.
     - medium
     - A lap bit in every entry, checked at the capture register with no lag.
       Pointers of 2 x EB_DEPTH states serve the start and the lane side's
       overflow level.
     - test=phase +phase=K for K = 0 to 7, with drift driven past each window
       edge and LANE_ERROR checked both ways
   * - R8
     - Starting the read pointers from the synchronized write pointers can
       leave one lane a beat off, depending on phase and corner. The decoder
       then corrects that device on every line, and one more fault poisons
       every line.
     - medium
     - Training aligns on data. Each lane's first valid word after a TRAIN
       sets its offset, and the early lanes are held back.
     - test=phase +phase=K for K = 0 to 7 under slow drift, each with
       identical corrected data and no correction on clean data
   * - R9
     - The window cannot start at distance 1. An entry written just before a
       core edge is less than a cycle old, and the 800 ps path from it cannot
       settle. At depth 4 with one cycle of skew no drift margin is left.
     - medium
     - Window 2 to EB_DEPTH - 1, a 500 ps bound on buffer data, a start at
       distance estimate START (3, or 2 at depth 4), and the margins START -
       2 down and EB_DEPTH - 1 - START - k up tabulated by depth and offset.
       Depth 4 stays accepted with its limit stated.
     - test=phase +phase=K at both window edges. run: planned (buffer to
       capture delay read on the layout at both corners)
   * - R10
     - The core_clk tree adds up to about 390 ps at SS (mux 50, root 38, gate
       43, leaf 83, trunk 135, cluster 40) against 350.
     - medium
     - A level-by-level budget aiming at 330 ps. The trunk runs at a quarter
       of the height over the lane slices and codec, the SRAM row and the port
       registers get branches of their own, and each gate is ICGx2 or
       stronger with a leaf buffer of at most 24 sinks.
     - run: planned (first clock tree, insertion and skew at SS, with a run
       record if over)
   * - R11
     - Counted against the clock pin, the 550 ps and 500 ps output budgets
       fall 25 to 75 ps short at 350 ps insertion.
     - medium
     - The budgets count from the mean clock arrival, which the parent
       balances, so the insertion cancels. The real limit is that port
       registers arrive within 50 ps of that mean, so the south-edge port
       registers get a branch balanced to it.
     - run: planned (sign-off clock check of port registers against the mean
       at every corner)
   * - R12
     - The match path from the south command port to a tracker in the north
       and on to the buffer channel leaves about 34 ps before skew, and less
       than nothing with 80 ps of skew.
     - medium
     - Comparators and entry addresses sit beside the command port registers
       in the centre. The hit and slot are registered in the cycle after the
       port register, and the buffer is written much later from a register
       beside its channel.
     - run: planned (placed timing at SS on the tracker paths)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - \(a)
     - A demand write hits an entry after its line has been staged. The
       redirect changes only the slot, the staged old line still leaves with
       the entry's write, and S or R ends with data older than the demand
       write.
     - high
     - The staged beats are overwritten by the demand beats as they leave for
       the PHY. If the entry's write descriptor came before the demand write,
       a copy entry requests its write again, and that write carries the
       demand data.
     - model/tracker_pipeline.m. test=copy
   * - \(b)
     - One device stops driving valid words. Every beat is then a lane short,
       every read completes poisoned, and training waits for the dead lane
       without end.
     - high
     - A beat is accepted with nine of ten lanes valid, and the missing lane
       enters the decoder as zero symbols, so it is corrected as a device
       error. Training marks one missing lane in LANE_MISSING with offset 0
       and ignores it until the next training. Two missing lanes fail the
       training within 64 edges.
     - bench: planned (one lane held invalid through training and traffic)
   * - \(c)
     - A patrol read of S:L is issued while a copy of L is in flight. It reads
       the old contents of S, and its corrected writeback lands after the
       copy's write, so the freshly copied line is overwritten with stale
       data.
     - high
     - A new entry is compared with every live entry of the same line. A
       patrol of rank R waits while a copy entry has F or S equal to R, and a
       copy waits while a patrol entry is on F or S.
     - model/copy_messages.m (ownership invariant). bench: planned
   * - \(d)
     - The patrol reads an uncorrectable line and writes back the received
       symbols with fresh check symbols. The line then decodes as clean, and
       the corruption becomes silent.
     - high
     - A patrol entry with an uncorrectable or no-burst line logs it, retires
       and writes nothing, so the line stays uncorrectable until a demand
       write replaces it. A copy writes such a line with the poison pattern.
     - test=codec for the poison decode. bench: planned (patrol over a
       two-device error)
   * - \(e)
     - A core reset comes between COPY_DONE(L) and RETIRED(L). The tracker is
       cleared, so RETIRED never comes and the front end holds L for good. If
       the front end released L to S instead, a repeated COPY_WR that never
       ran would leave S stale.
     - high
     - While fe_ready is low the front end routes every line whose RETIRED it
       has not processed back to F, which still holds the newest data, and
       releases the held accesses there. Software restarts the copy from the
       first line that is not retired.
     - model/copy_messages.m (core reset). test=resets with a core reset in
       each copy state
   * - \(f)
     - Resetting one half of the register bridge during an access creates a
       request. With toggles reloaded from the other side's synchronized
       toggle, the reset races the synchronizer and can flip the toggle, and
       the core repeats the last access with its old bundle.
     - high
     - Four-phase levels that reset to 0, so a reset only lowers a level. The
       bundle is held unreset, a request cut by a reset reaches the core once
       with that bundle or not at all, and each half waits for the other's
       level to be low. The 32 ns minimum reset outlasts the return to idle.
     - test=resets with mgmt_rst_n and core_rst_n alone in each cycle of a
       handshake, then an access in the first cycle after release

RTL as built
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - deviation or hazard
     - severity
     - state, and the rule that covers it meanwhile
     - test or run
   * - D1
     - A demand write that hits a tracker entry keeps its line in the
       write-data queue until the redirect has read it again, so the slot is
       freed at n+RL+5 instead of n+9, up to 7 edges later at RL 11. While the
       queue is full, fe_wr_ready stays low for that long. This departs from
       "demand traffic never waits on the tracker".
     - medium
     - Open. The interface states the longer hold. The redirect queue of 8
       hits cannot fill for RL up to 14, and a hit that finds it full is
       dropped under an assertion.
     - bench: planned (back-to-back writes to lines under copy, fe_wr_ready
       and throughput recorded)
   * - D2
     - Training accepts any measured RL. A latency above 11, which the
       interface's range excludes, is trained and used, and from RL 15 the
       redirect queue can overflow and leave an entry live for good.
     - medium
     - Open. The front end's fixed lead keeps RL in 4 to 11, and software
       can read READ_LATENCY after each training.
     - bench: planned (TRAIN with the burst late enough for RL 12)
   * - D3
     - The read path does not ignore the capture registers of an untrained
       subchannel. After a lane reset the lanes restart with offsets 0, and a
       burst that still arrives for a read in flight is decoded from
       unaligned lanes. With all lanes shifted alike it returns another
       beat's data as clean.
     - high
     - Open. The front end discards the returns of every read sampled before
       a lane reset.
     - test=resets with lane_rst_n between a read and its burst, bursts
       still delivered
   * - D4
     - A demand write that hits an entry while its subchannel is untrained
       is redirected with RL 0. Its macro write can then meet a fill of a
       read still in flight with the old RL, where the fill wins and the
       redirect is lost.
     - medium
     - Open. An untrained subchannel gets no descriptor but TRAIN.
     - bench: planned (lane reset with writes to tracked lines, the
       front-end rule switched off, assertion expected)
   * - D5
     - A COPY_RD that completes as no burst, for example across a lane reset,
       is copied to S with the poison pattern, so S holds a poisoned copy of
       a line that was good on F, and the front end then routes the line
       to S.
     - medium
     - Open. Software keeps the lanes out of reset while a copy is busy and
       finds such lines by their no-burst records.
     - test=copy with a lane reset in flight, records checked
