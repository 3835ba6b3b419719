=================================
Firethorn-SCRB protocol models
=================================

The copy of a line from the failing rank F to the spare S runs under live
demand writes, and patrol writebacks run beside it. Whether the newest data
always wins depends on the order of descriptors, requests and buffer accesses,
so we check the protocol in Murphi before we rely on the tracker RTL. Two
models cover it:

- ``model/copy_messages.m`` holds the messages between the block and the
  front end, with every descriptor as one step.
- ``model/tracker_pipeline.m`` holds one subchannel edge by edge, with the
  pipeline timing of the interface specification.

Both follow the interface specification, sections "Tracker" and "Where
requests meet". Data are small version numbers, so a check can tell an old
line from a new one. Fields that a state does not use are undefined, which
keeps equal states equal.

Message model
=============

The model holds two lines, each on F and S, one demand writer with up to two
writes per line, the copy engine, a patrol of F or S and three tracker
entries. F starts at version 0 and S at data that no write produced. The
environment can make one cell correctable or uncorrectable and can assert
one core reset.

The front end sends demand writes to the rank that it routes each line to. It
answers the block's requests in any order, takes COPY_DONE and RETIRED
whenever it chooses, and sends ACK at any later point. From COPY_DONE(L) it
routes L to S and holds demand accesses of L until RETIRED(L). A core reset
is one step: the block clears its tracker and requests, and the front end
routes every line whose RETIRED it has not taken back to F. Software then
restarts the copy over the lines still routed to F.

Checks:

- Data: every line that is not held holds the newest written version on the
  rank that the front end routes it to. A lost cell keeps the version that it
  came from, so a poisoned copy of old data is caught.
- Ownership: no two live entries cover one rank and line, and a line
  released on S has no copy write still to come.
- Order: ACK only after COPY_DONE, a held line is routed to S, and every
  descriptor, ACK, COPY_DONE or RETIRED that its receiver does not expect in
  its state is an error. The block's protocol-error cases are errors as
  well, because the front end must never cause them.
- Progress: from every state the finished state can be reached, in which the
  copy is done, every line is on S and released, and no entry is live
  (Rumur's liveness property). A state whose only moves leave it unchanged
  is a deadlock.

The model leaves out credits, the request port, demand reads as descriptors
(the data check covers every state in which a read is allowed), all timing,
and a core reset inside a write's data window.

Pipeline model
==============

The model holds one subchannel with two tracker entries, two lines, the
three buffer macros (copy beat 0, copy beat 1, scrub), one staging register
per buffer kind and the copy of both lines. The front end sends up to two
demand writes in all, and a patrol of F adds up to two entries. Descriptors
move through a register indexed by their age in edges:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - event
   * - n+1
     - WR in the port register
   * - n+2
     - Hit and slot registered. An ACK sets the sticky bit.
   * - n+8+k
     - Beat k of a write-type descriptor on the bus, from the staging
       register for SCRUB_WR and COPY_WR. A WR that hit overwrites the staged
       beat if the hit asked for it.
   * - n+9
     - Write data has left, and COPY_DONE is requested.
   * - n+k+RL+4
     - Fill or redirect of beat k into the slot. The line status is set with
       beat 1.

A read samples DRAM at n+8+k, the edge at which a write's beat k would leave.
Every write sampled before the read has then landed and none sampled after,
so DRAM keeps descriptor order. This needs RL of 4 or more, which the range of
4 to 11 keeps.

The rules are the specification's:

- The drain begins when the line is in the slot and no redirect into the entry
  is waiting. The lowest entry goes first, and it reads only macros with no
  fill or redirect in that edge.
- The hit decides by descriptor order. An entry whose write descriptor came
  earlier is re-armed if it is a copy. Otherwise a staged line is overwritten
  as the WR's beats leave.
- No entry drains or retires while a redirect into it is waiting.
- A patrol entry that a redirect reaches before its drain begins retires
  clean, with no writeback.

The front end sends at most one descriptor in two edges. It answers a request
at any later edge, takes COPY_DONE at any edge and sends ACK at any later
edge. It takes RETIRED at the next edge, because only the message model needs
that delay and the line has no live entry by then. A read outcome can be
clean, corrected or uncorrectable, with at most one outcome that is not
clean.

Checks:

- Every buffer macro has at most one access per edge.
- A staged beat is overwritten, and write data leaves, only from a staging
  register that holds the entry's line.
- Every SCRUB_WR and COPY_WR lands the newest data of its target by
  descriptor order at the edge it was sampled. For a line that the copy read
  as uncorrectable, that data is the poison pattern.
- At RETIRED(L), S:L holds the newest version of L.
- A demand write matches at most one entry, and no entry retires with a
  redirect into it waiting.
- Progress: every move uses up a bounded count or a pending request, or ages
  the pipeline, so the only cycles are idle edges. A state that has only idle
  moves and is not finished is a deadlock, which replaces the costly
  liveness proof.

The model leaves out the second subchannel, credits, the request port, the
write-data queue and ``fe_wr_ready``, the redirect queue, which cannot fill
for RL up to 11, a WR without data, demand reads, training, resets and
patrol of a rank other than F.

Runs
====

Rumur 2025.02.02 from Debian generates each verifier, which is compiled with
``cc -O2 -mcx16 ... -lpthread`` and runs on two threads with
``--deadlock-detection stuttering --pack-state off``. ``make -C model`` runs
both models and then the mutants, and it fails on any error or on a run that
passes 300 s. ``make -C model long`` runs the pipeline model at RL 11 with a
limit of 900 s. A setting is a constant given on the command line of
``model/run_model.sh``.

The figures below come from ``make -C model`` and ``make -C model long`` at
the commit that adds these notes, on two threads of the shared build machine
while other jobs ran. Times vary with that load. Every run ended with no error.

.. list-table::
   :header-rows: 1
   :widths: 36 34 16 14

   * - run (model and settings)
     - bounds
     - states
     - time
   * - copy_messages
     - 2 writes per line, 1 fault, 1 reset
     - 2,162,793
     - 95 s
   * - tracker_pipeline
     - RL 4, 2 writes, 2 patrols, 1 fault
     - 10,581,002
     - 153 s
   * - tracker_pipeline RL=6 PATROL_LIMIT=0
     - RL 6, 2 writes, no patrol, 1 fault
     - 1,526,653
     - 19 s
   * - tracker_pipeline RL=6 WRITE_LIMIT=1
     - RL 6, 1 write, 2 patrols, 1 fault
     - 3,330,527
     - 43 s
   * - tracker_pipeline RL=11 PATROL_LIMIT=0 (long)
     - RL 11, 2 writes, no patrol, 1 fault
     - 8,516,301
     - 125 s
   * - tracker_pipeline RL=11 WRITE_LIMIT=1 (long)
     - RL 11, 1 write, 2 patrols, 1 fault
     - 16,750,077
     - 256 s

The three pipeline runs of ``make -C model`` take 215 s together, and the
sixteen mutants take a few seconds each. We split the bounds between the two
RL 6 runs to keep the pipeline model within five minutes.

Mutants
=======

Each mutant breaks one rule on purpose, through the ``MUTANT`` constant. The
``mutants`` target requires each one to fail on the check named in
``model/Makefile``, so every check has been seen to fail. The rules they
break give the cases that the testbench repeats.

.. list-table::
   :header-rows: 1
   :widths: 16 32 14 38

   * - mutant
     - rule broken
     - check that fails
     - shortest case
   * - messages 1
     - Front end switches L to S at COPY_DONE and holds nothing.
     - data
     - COPY_WR writes 0 to S, W1 to F:L re-arms the entry, and the front
       end takes COPY_DONE and reads S:L as 0.
   * - messages 2
     - ACK counts only when nothing is pending.
     - deadlock
     - Both lines are re-armed by W1 before their ACKs, and neither entry
       retires.
   * - messages 3
     - No re-arm for a write already sent.
     - data
     - As for mutant 1, but RETIRED follows the ACK and S:L stays 0.
   * - messages 4
     - Copy allocation compares F only.
     - ownership
     - A patrol of S:L is live when the copy of L allocates.
   * - messages 5
     - Patrol writes back an uncorrectable line.
     - data
     - F:L reads clean with data that no write produced.
   * - messages 6
     - Front end keeps a held line on S at a core reset.
     - data
     - A core reset after COPY_DONE of a re-armed entry leaves S:L at 0.
   * - messages 7
     - Copy restarted over every line after a core reset.
     - ownership
     - A copy entry is live on a line already released on S.
   * - messages 8
     - No redirect into patrol entries.
     - data
     - W1 to F:L comes before the SCRUB_WR, which writes the old line
       over it.
   * - messages 9
     - Copy restarted from the first line not retired.
     - ownership
     - L1 retires before L0, and the restart from L0 copies L1 again.
   * - pipeline 1
     - A write counts as not sent until its data has left.
     - release on S
     - W1 at m+3 overwrites a staging register already empty and does not
       re-arm, so S:L is old at RETIRED.
   * - pipeline 2
     - Drain ignores a waiting redirect.
     - write data
     - W1 at r+7 (RL 4) and the drain at r+10, so the COPY_WR lands old
       data.
   * - pipeline 3
     - Line status becomes clean at the hit.
     - write data
     - Uncorrectable read at r and W1 at r+2. The older fill's status
       lands after the hit, and the COPY_WR lands poison.
   * - pipeline 4 (RL 6)
     - Poison taken from the entry's status as the beats leave.
     - write data
     - W1 at r+RL+5 hits after the drain has begun. Its clean status
       lands one edge after the COPY_WR's first beat, which leaves
       poisoned.
   * - pipeline 5
     - Redirect writes only the slot, never the staged beats.
     - write data
     - Drain at r+10, W1 at r+9 and COPY_WR at r+11, so the COPY_WR lands
       old data.
   * - pipeline 6
     - Drain ignores the macro schedule.
     - macro
     - The drain begins in the edge of the fill's beat 1.
   * - pipeline 7
     - ACK counts only when nothing is pending.
     - deadlock
     - W1 and W2 re-arm L0, and its ACK arrives while the second COPY_WR
       is pending.

Pipeline mutant 4 passes at RL 4, because the redirect's status then lands
before any later write's data leaves. The RL 6 and RL 11 runs are needed for
that reason.

Findings
========

With the rules as specified, both models pass in every setting above. The
message model found one rule that is wrong. The pipeline model shows how
three rules must be read.

- Restart after a core reset (messages 9). The specification's section
  "Sparing" has software restart the copy from the first line that the front
  end has not retired. Entries retire out of order, because the front end
  answers requests in any order and a re-armed entry waits for its second
  write, so a later line can already be on S. A restart from the first
  unretired line copies it again, older F data over S. We restart over
  exactly the lines still routed to F, one range at a time, and the model
  passes with that rule. Retiring copy entries in copy order would make the
  specification's wording hold as well, at the cost of holding younger
  entries.
- The hit judges "not yet left" by descriptor order (pipeline 1). A WR
  sampled after the entry's write descriptor but before that write's data
  has left must re-arm a copy entry, because its overwrite would come after
  the staged beats have gone.
- The line status changes at the slot write, n+RL+5, and not at the hit
  (pipeline 3). A fill from an earlier read lands after the hit and would
  otherwise bring back status 2 over the WR's data.
- Poison is kept with each staged beat. It is set from the line status when
  the beat is staged and replaced when a WR overwrites the beat (pipeline 4).
  The entry's status when the beats leave is too late for RL of 6 and above.

The tracker RTL as it stands reads the three rules this way. It re-arms a
copy entry whose write descriptor has been taken, it updates the entry status
when a fill or redirect completes, and its line buffer keeps a poison bit per
staged beat.
