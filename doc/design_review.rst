============================
Firethorn-SCRB design review
============================

The plan was reviewed against concrete failing cases before design work
started, and the tracker, reset and training rules were reviewed again after
they changed. Each row gives a case that broke an earlier version of the plan,
its severity, the fix now in the implementation plan and the interface
specification, and the test or run that must show the fix.

Tests are named by the testbench's runs (``+test=NAME``, listed in the
verification notes, section "Runs") with the part of the run in parentheses,
and models by their Murphi files. "bench: not yet covered" marks a case that
no run drives yet. A row is settled only when its test has run and its result
is recorded with the runs.

The third table lists the places where the RTL as built departed from the
plan's intent or left a hazard that the interface covers only by a rule on
the front end or software. A row stays open until the RTL or the plan
changes, and a closed row names the commit that closed it. The last table
holds the rule that the protocol models found wrong in the specification.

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
     - model/tracker_pipeline.m. +test=sparing (fill, redirect and drain on
       one buffer macro)
   * - R2
     - A demand read of L on the spare returns stale data. The copy's write D0
       reaches S and COPY_DONE(L) goes out. A demand write W1 to F:L, sent
       before the front end saw COPY_DONE, re-arms the entry. The front end
       switches L to S and reads it before the repeated write lands, and gets
       D0 as clean.
     - high
     - A third message, RETIRED(L). The front end holds demand accesses of L
       from COPY_DONE(L) until RETIRED(L).
     - model/copy_messages.m. +test=sparing (copy under demand writes, with
       writes fired after COPY_DONE)
   * - R3
     - A re-armed copy entry never retires. ACK(L) arrives while the repeated
       write is pending and COPY_DONE is sent only once, so no second ACK
       comes. Each such line leaks an entry, and the copy stalls after 24.
     - medium
     - ACK sets a sticky bit. The entry retires once the bit is set and no
       write is pending or in flight, and then sends RETIRED(L).
     - model/copy_messages.m and model/tracker_pipeline.m (leak and
       deadlock). +test=sparing (copy under demand writes)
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
     - +test=reset (core and mgmt reset each alone after one and two
       accesses, and in each cycle of a handshake)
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
     - +test=reset (core reset alone in mid-traffic with writebacks held,
       then traffic)
   * - R6
     - A lane reset alone completes the reads in flight as poisoned, but their
       bursts can still arrive. Matching bursts to reads in order then gives
       every later read the previous line's data as clean.
     - high
     - Bursts are matched to descriptors by their expected edge n+RL. A read
       whose edge passes without a burst completes with status 3 at its
       scheduled edge, and a beat that no descriptor expects is dropped and
       counted.
     - +test=reset (lane reset in each cycle of a read)
   * - R7
     - Six-state Gray pointers cannot show overflow. Through a synchronizer
       lag of two or three cycles, an overflow or an underrun reads the same
       as the legal distances 1 and 5.
     - medium
     - A lap bit in every entry, checked at the capture register with no lag.
       Pointers of 2 x EB_DEPTH states serve the start and the lane side's
       overflow level.
     - +test=phase +phase=K for K = 0 to 7 (window edges, one lane early and
       one late, DRIFT_WARN and LANE_ERROR checked)
   * - R8
     - Starting the read pointers from the synchronized write pointers can
       leave one lane a beat off, depending on phase and corner. The decoder
       then corrects that device on every line, and one more fault poisons
       every line.
     - medium
     - Training aligns on data. Each lane's first valid word after a TRAIN
       sets its offset, and the early lanes are held back.
     - +test=phase +phase=K for K = 0 to 7 (one read data signature for all
       phases, no correction on clean data)
   * - R9
     - The window cannot start at distance 1. An entry written just before a
       core edge is less than a cycle old, and the 800 ps path from it cannot
       settle. At depth 4 with one cycle of skew no drift margin is left.
     - medium
     - Window 2 to EB_DEPTH - 1, a 500 ps bound on buffer data, a start at
       distance estimate START (3, or 2 at depth 4), and the margins START -
       2 down and EB_DEPTH - 1 - START - k up tabulated by depth and offset.
       Depth 4 stays accepted with its limit stated.
     - +test=phase (window edges). run: planned (buffer to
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
     - handled, and by which rule
     - test or run
   * - \(a)
     - A demand write hits an entry after its line has been staged. The
       redirect changes only the slot, the staged old line still leaves with
       the entry's write, and S or R ends with data older than the demand
       write.
     - high
     - Handled. The demand beats overwrite the staged beats as they leave
       for the PHY. A copy entry whose write descriptor came before the
       demand write is re-armed by descriptor order, and its further write
       carries the demand data (interface specification, "Where requests
       meet").
     - model/tracker_pipeline.m. +test=sparing (copy under demand writes,
       demand write at each edge after the copy read, patrol walk)
   * - \(b)
     - One device stops driving valid words. Every beat is then a lane short,
       every read completes poisoned, and training waits for the dead lane
       without end.
     - high
     - Handled. A beat is accepted with nine of ten lanes valid, and the
       missing lane is corrected as a device error. Training marks one
       missing lane in LANE_MISSING and fails with two, within 64 edges
       (interface specification, "Read returns" and "Training").
     - +test=codec (training with one dead lane and with two)
   * - \(c)
     - A patrol read of S:L is issued while a copy of L is in flight. It reads
       the old contents of S, and its corrected writeback lands after the
       copy's write, so the freshly copied line is overwritten with stale
       data.
     - high
     - Handled by the allocation compare. A patrol of rank R waits while a
       copy entry of the line has F or S equal to R, and a copy waits while
       a patrol entry is on F or S (interface specification, "Patrol and
       copy entries on one line").
     - model/copy_messages.m (ownership). +test=sparing (patrol and copy on
       one line)
   * - \(d)
     - The patrol reads an uncorrectable line and writes back the received
       symbols with fresh check symbols. The line then decodes as clean, and
       the corruption becomes silent.
     - high
     - Handled. A patrol entry with an uncorrectable or no-burst line logs
       it, retires and writes nothing. A copy writes such a line with the
       poison pattern (interface specification, "Tracker").
     - model/copy_messages.m. +test=sparing (patrol walk over uncorrectable
       lines). +test=codec (poison decode)
   * - \(e)
     - A core reset comes between COPY_DONE(L) and RETIRED(L). The tracker is
       cleared, so RETIRED never comes and the front end holds L for good. If
       the front end released L to S instead, a repeated COPY_WR that never
       ran would leave S stale.
     - high
     - Handled. While fe_ready is low the front end routes every line whose
       RETIRED it has not processed back to F, which holds the newest data.
       Software then copies again exactly the lines still routed to F, one
       range at a time (row M1).
     - model/copy_messages.m (core reset). +test=sparing (core reset in every
       copy state)
   * - \(f)
     - Resetting one half of the register bridge during an access creates a
       request. With toggles reloaded from the other side's synchronized
       toggle, the reset races the synchronizer and can flip the toggle, and
       the core repeats the last access with its old bundle.
     - high
     - Handled by four-phase levels that reset to 0, so a reset only lowers a
       level. A request cut by a reset reaches the core once or not at all,
       and the 32 ns minimum reset outlasts the return to idle (interface,
       "Register handshake" and "Resets").
     - +test=reset (mgmt and core reset in each cycle of a handshake, access
       in the first cycle after)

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
     - +test=sparing (40 writes per subchannel back to back to lines under
       copy, every one a hit; the bench holds each hit's write-data line to
       n+RL+5 and fails a line taken into a full queue; 0.244 writes per
       cycle against 0.333 without hits)
   * - D2
     - Training accepted any measured RL. A latency above 11 was trained and
       used, and from RL 15 the redirect queue could overflow and leave an
       entry live for good.
     - medium
     - Closed in 16ff6c6. Training fails above RL 11, also with one lane
       missing, and a READ_LATENCY write outside 4 to 11 is ignored for its
       subchannel. RL below 4 is still accepted.
     - +test=codec (trainings at RL 6 and 11 accepted and read, one at RL
       12 failed). RL 4: bench: not yet covered (the PHY cannot lead by
       that much)
   * - D3
     - The read path took the capture registers of an untrained subchannel.
       After a lane reset a burst that still arrived was decoded from
       unaligned lanes, and with all lanes shifted alike it returned another
       beat's data as clean.
     - high
     - Closed in 048ad57. No lane is valid while the subchannel is
       untrained, so reads across a lane reset return their line or status
       3, and the front end no longer discards them.
     - +test=reset (lane reset in each cycle of a read; full bursts on both
       subchannels after a lane reset and before the TRAIN, not returned,
       logged or counted as strays)
   * - D4
     - A demand write that hit an entry was redirected with the RL at its
       hit, which is 0 after a lane reset. Its macro write could then meet a
       fill of a read still in flight with the old RL, where the fill wins
       and the redirect is lost.
     - medium
     - Partly closed in a314226 (a redirect keeps the RL its WR was sampled
       with) and closed in e1d7069. A WR sampled at RL 0 with no TRAIN
       pending is now held in the redirect queue until the command queue
       has no read left to walk and the read path has no read between
       capture and its fill, so every fill of a read sent before it lands
       first. The front-end rule is a traffic rule only (interface
       specification, Redirects).
     - +test=sparing +seed=4 +untrained_writes (listed run: lane reset with
       four writes at RL 0 to a line whose copy read is in flight, at 3 and
       1 edges before and after the read's own RL; fails on the RTL of
       release 1.1)
   * - D5
     - A COPY_RD that completes as no burst, for example across a lane reset,
       is copied to S with the poison pattern, so S holds a poisoned copy of
       a line that was good on F, and the front end then routes the line
       to S.
     - medium
     - Closed in f62277e. A copy entry whose read completes with status 3
       keeps the line on F, logs the no-burst record and requests COPY_RD
       again. Only a line read with a burst and status 2 is written to S
       with the poison pattern.
     - +test=sparing (copy of 6 lines per subchannel with a lane reset at
       the edge of a copy read; each read without a burst is requested
       again by its entry, no COPY_WR follows it, the spare lines equal F
       without poison and read back on S, one type 3 record per repeated
       read)
   * - D6
     - A training that measures RL below 4 succeeds: ``deskew`` fails a
       training only above 11, while a ``READ_LATENCY`` write outside 4 to
       11 is ignored. With one lane missing, a close at count 4 with an
       excess of 2 gives RL 2.
     - medium
     - Closed by ``patches/rtl_training_lower_bound.patch``: a latest
       arrival below 4 fails the training as one above 11 does, in both
       subchannels.
     - The phase runs of ``patches/tb_training_and_redirects.patch``:
       trainings at RL 2 and 3 fail, RL 4 passes and carries traffic, at
       every lane phase; the same runs fail on release 2.0's RTL
   * - D7
     - After a lane reset a read sampled at RL 0 was walked at once, and
       its fill, six edges later, met on the buffer macro the redirect of
       a WR sampled before the reset with the old RL. The fill won, so a
       copy wrote the line from before the WR to S with valid check
       symbols, and a patrol entry took its fill and an earlier redirect
       out of descriptor order.
     - high
     - Closed by ``patches/rtl_late_read_order.patch`` (commit 6495bf3).
       Such a read waits in the walk until every redirect of a WR sampled
       before it has been written, and a redirect of a WR sampled at RL 0
       waits only for the reads sampled before its WR (interface
       specification, Redirects).
     - +test=sparing +seed=4 +untrained_writes (the lane-reset cases of
       ``patches/tb_lane_reset_redirects.patch``); fault
       ``late_read_not_held``

D1 stays open. Closing it means freeing a hit's write-data slot at n+9 as for
any write, which needs a store of the redirected beats until the redirect
reads them: RL - 4 beats of 263 bits per subchannel, 1,841 bits at RL 11 and
3,682 flip-flops for both subchannels, with a write select and a read
multiplexer for each bit. That is about 7,500 cells and 2,000 um2 of cell
area, 15% more registers than the block has, in a core of 53,600 um2 that
release 1.1 fills to 53%. No ECO can add it: release 1.1 carries no
spare cells, and the store needs new registers on the core clock tree, in the
scan chains and in placed rows near the write paths, so it needs a new
layout from synthesis.

Speed grade DDR5-8800
=====================

The DDR5-8800 grade (core_clk and every lane clock at 909 ps, one layout
for both grades) was reviewed before the 2.0 layout was built, against the
limits, mode changes and budgets. Its rows are settled by the runs named,
with their records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - handled, and by which rule
     - test or run
   * - G1
     - A pipeline stage added to close 909 ps moves ``fe_rd`` to n+RL+5 or
       PHY write data past n+8, and every read or write check of the bench
       fails; one RTL also serves the 1.0 GHz grade. Release 1.2's worst
       path is about -41 ps at 909 ps.
     - high
     - Handled. No cycle count changes: the 2.0 layout is built from the
       same RTL, and no path needed an RTL change (implementation plan,
       Speed grade DDR5-8800).
     - Run 022: release 1.2's layout at 909 ps, -40.6 ps, 137 failing
       endpoints by unit and cause. Run 023: the 2.0 layout meets 909 ps
       (+30.4 ps at SS); the bench passes at the DDR5-8800 period (37 of
       37) and at 1000 ps on the unchanged RTL.
   * - G2
     - The front-end ports keep 909 - 550 - 30 = 329 ps inside the block,
       and ``fe_req_addr[2]`` used 332 ps at 1.0 GHz. The port-register
       bar falls from 50 to 45 ps.
     - medium-high
     - Handled by the layout at 909 ps: output setup is timed at the
       grade's period in the flow and the sign-off; the port registers
       stay within the bar at every corner. The aim of 15 ps is not met.
     - Run 022: ``fe_req_addr[2]`` -2.7 ps on release 1.2's layout. Run
       023: output setup +81.6 ps at SS (``fe_req_addr[28]``); port
       registers at most 42.2 ps from core_clk's mean at SS, 28.7 at TT
       and 21.4 at FF (bar 45.5 ps; ``rd_data[79]`` of the read path).
   * - G3
     - One layout under two configurations fails if set up the obvious
       way: release 1.2's frozen table fails every cell of a new layout,
       the shared design description runs the bench at 1.0 ns so the power
       check reads the wrong period, and the bench rounds 0.909 ns to a
       910 ps clock.
     - medium
     - Handled. ``scrb.toml`` has no frozen table (it stays at tag v1.2);
       ``scrb_8800.toml`` names ``design_8800.json`` with 0.909 ns; the
       constraints take the period from the grade.
     - Run 023: design (14 of 14), bench (37 of 37) and power (24 of 24,
       111.8 mW) under ``scrb_8800``; the bench runs at 0.908 ns, since
       0.909 ns gives a 910 ps clock. Runs 024 and 025 (release 2.0):
       SIGNOFF PASS for both configurations on one layout, in
       ``make signoff`` and in the release runs.
   * - G4
     - Drift tolerance is not the same in entries near one cycle of lane
       skew: a PHY skew of 950 ps gives k = 1 at 1.0 GHz but k = 2 at
       909 ps, and at depth 6 that lane has no whole entry of upward room.
     - medium
     - Handled in the specification and integration notes, which give the
       PHY's skew and drift limits in ps for each grade (909 ps keeps k at
       1 or less at DDR5-8800, and MAX_HOLD spans 1.82 ns).
     - Run 023: the lane-phase sweep at 909 ps, eight phases with one
       signature, no overflow, read latency 8 to 9 cycles. The bench prints
       no trained offset per lane, so the margins by k are the plan's.
   * - G5
     - Area for closure is small (the outline is fixed, release 1.2's
       final utilization 52.8% against 54%), and SRAM inputs, met at
       1.0 GHz by advancing their clocks, were estimated at -71 ps.
     - medium-low
     - Handled. The SRAM clocks stay advanced; the repair's threshold swaps
       come before upsizing, and the spare cells count in the area.
     - Run 022: worst SRAM input -15.7 ps on release 1.2's layout. Run 023:
       worst SRAM input +109.1 ps, utilization 51.7% placed and 52.7%
       final, SLVT 4.5% of 98,000 cells, hold cells in the README.

Metal-only ECO (release 2.1)
============================

These rows concern release 2.1's ECO in ``eco/`` and its configurations,
which run at commit bbab575. Release 2.2 carries the change in its RTL and
a new layout, and needs none of them.

The change comes from reading release 2.0: a training that measures RL
below 4 succeeds (D6), while the register path already ignores a
``READ_LATENCY`` write outside 4 to 11. The plan's ECO section was then
reviewed against the released training RTL, bench, configurations and run
record, looking for failures at the limits, on errors and against the
budgets. The review found the four faults E1 to E4 and the open question
E5, none in the logic change or the locked files.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - E1
     - The bench cannot reach RL 2, 3 or 4: its PHY schedules a burst at
       the descriptor's edge + 3 + lead, and a word takes 5 or 6 edges from
       pin to capture, so the lower RL needs a burst before the descriptor.
       The RL 2 and 3 trainings then fail with ``LANE_MISSING`` 3FF on the
       released RTL too, the test passes without the ECO, and RL 4 fails.
     - high
     - The test patch lets the front-end model schedule a burst up to four
       edges before the descriptor; RL 2 and 3 fail with the failure bit
       and ``LANE_MISSING`` 0, RL 4 passes and carries reads, writes and
       redirects.
     - The eight phase runs of the patched bench at 1000 and 908 ps (run
       027, bench 37 of 37 in both configurations); the same runs fail on
       release 2.0's RTL at both periods (READ_LATENCY 0303 after the RL 3
       training); the planted fault ``deskew_no_lower_bound`` fails them
       (faults check of both ECO configurations, run 027)
   * - E2
     - Checks for mutants 9 and 94 would need references inside the design,
       which the sign-off's design check rejects, so both ECO
       configurations would fail.
     - medium
     - Mutants 9 and 94 stay listed survivors; mutant 104 gets a test that
       catches it at both grades.
     - Mutants of the ECO configurations (run 027): at DDR5-8800 30 of 30
       and 19 of 20. Release 2.0's 104 is 103 in this draw and is caught by
       the sparing run; 9 is caught by the phase 2 run; 93 (release 2.0's
       94) survives. At DDR5-8000 the same: 30 of 30 and 19 of 20, survivor 93. Mutant 104 planted on each of the 24 tracker
       entries is caught at both periods by the sparing run (verification
       notes, Surviving mutants)
   * - E3
     - The shared faults do not reach the ECO: the one-stage synchronizer
       fault rewrites the base's DEF while the ECO's crossings read the
       ECO's DEF, and the RTL faults leave the patched copy stale; CI runs
       the base's bench only, so a failing test in the patch lands unseen.
     - medium
     - Each ECO configuration has its own faults, built into the patched
       copy (``make eco-sources``) and, for the synchronizer, the ECO's
       synthesis and DEF (``signoff/scrb_eco_faults.toml``); CI applies the
       patches and runs lock, design and bench of ``scrb_eco`` and of
       ``scrb_8800_eco``.
     - Faults of both ECO configurations, each caught (run 027); the
       landing check runs ``function-eco`` and ``function-eco-8800``
       (passed on commit 5d86620)
   * - E4
     - A fault found by the new tests that the spare cells cannot fix fails
       bench, gate simulation and mutants in both ECO configurations, and a
       release run accepts nothing open. Four known misses are tested for
       the first time and RL 4 is reached for the first time.
     - medium
     - Such a test stays in the patch, its rows go into ``signoff/pending``
       with the cause, and the README says that release 2.1 is not signed
       off.
     - ``STRAY_COUNT`` saturation, ``PATROL_START`` at the next enable and
       ``LANE_OFFSET`` writes pass on the patched RTL, each seen to fail on
       a fault planted by hand; no design fault found, so ``signoff/pending``
       holds no row from E4. Counter saturation stays unchecked (verification
       notes, Known misses)
   * - E5
     - Nothing can be sized in a metal-only ECO, and on release 1.2's layout
       at 909 ps one ``deskew`` endpoint stood at -6.2 ps; the pass cone's
       slack on the 2.0 layout was not read.
     - low
     - Read before wiring: +73.2 and +86.6 ps at DDR5-8800 (SS) and +81.0
       and +61.9 ps of hold (FF). The wiring costs more than that at
       DDR5-8800: the two latest-arrival bits come from full-adder sum
       outputs, which slow by about 25 ps per fF of the tap to the nearest
       cluster (12 and 17 um away), and the change adds a gate stage. Seven
       wirings were tried (run 026); the best misses setup at DDR5-8800
       and meets DDR5-8000.
     - Run 026: the new paths' slack before and after at both grades, seven
       wirings. Run 027: -28.0 ps of setup at SS at DDR5-8800 (11
       endpoints, in ``signoff/pending``); DDR5-8000 and hold met

Checked and found to hold: RL below 4 is reachable in the RTL; ``latest >=
4`` equals the OR of ``latest[5:2]`` and is correct at RL 4 and 11, on the
lane-missing publish path, after a lane reset and across a TRAIN that waits
for the first start; the gates fit one cluster per subchannel once the
spares' dont_touch is cleared; the ``[frozen]`` keep list does not compare
tie nets, wires or fill; ``equiv`` and ``rtl`` compare against the patched
sources; the lock accepts ``scrb_eco`` with ``scrb.limits.toml``, and a
changed ``rtl/`` file fails it.

Protocol models
===============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - After a core reset, software restarted the copy from the first line
       that the front end had not retired. Lines retire out of order, so a
       later line can already be on S. The restart copies it again and
       writes older F data over S.
     - high
     - Fixed in the specification. Software copies again exactly the lines
       still routed to F, one range at a time (interface specification,
       "Sparing").
     - Found by model/copy_messages.m (mutant messages 9 keeps the old
       rule). +test=sparing (core reset in every copy state, one line
       retired out of order)
