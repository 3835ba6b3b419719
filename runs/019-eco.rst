=====================================
019 Functional ECO for D4
=====================================

Release 1.1 lost a demand write in one case (design review, D4): a WR
sampled at READ_LATENCY 0 after a lane reset, with no TRAIN pending, that hit
a copy entry was redirected at once and could meet, or land before, the fill
of a copy read sent earlier with the old RL. Commit e1d7069 holds such a
redirect in the write path until the command queue has no read left to walk
and the read path has no read between capture and its fill. Release 1.2 puts
that change into release 1.1's routed database by a functional ECO, not by a
new layout. Run 019 is the development build: the base rebuilt from release
1.1's sources, the patch, the ECO stage, and sign-off runs of the changed
checks on the result.

Bench
-----

``git diff fcab5db -- tb/ design.json`` (2 files, 61 lines in, 10 out):

- ``design.json``: the sparing run is now ``+test=sparing +seed=4
  +untrained_writes``. The sign-off takes at most twelve bench runs, so the
  D4 case extends the sparing run rather than adding a thirteenth; the run
  does all that it did before and then the D4 case.
- ``tb/scrb_tb.sv``, task ``untrained_write_hits``: the deliberate failure is
  gone. The case runs on each subchannel: four writes at READ_LATENCY 0 to a
  line whose copy read is in flight, at 3 and 1 edges before and after the
  read's RL, then, with the subchannel still untrained, the queued data
  writes, ten writes without data and one more data write to the same line;
  each must be sent and hit the copy entry. Both subchannels are then
  trained, the copy completes, and S is compared with F and each line read
  back from both ranks.

On release 1.1's RTL the run fails in the Verilator build that the sign-off
uses, at the line buffer's check::

  [10760000] %Error: line_buffer.sv:198: Assertion failed in
  scrb_tb.dut.u_tracker.g_buffer[0].u_line_buffer.fill_redirect_apart

In the simulator the same check fires at 10,759.5, 10,761.5 and 10,762.5 ns
on subchannel 0 and at 11,331.5, 11,333.5 and 11,334.5 ns on subchannel 1.
On e1d7069 the run passes (``BENCH PASS`` after 11,813 cycles), with the
redirects held until 10,764.5 to 10,771.5 ns, after the last fill at
10,762.5 ns. The data checks alone do not fail release 1.1: every redirect
that met a fill there met a fill with no burst, and those lines are read
again after training, when F already holds the writes. The verification
notes list this as a known miss.

Patch
-----

``make eco-patch`` synthesizes the current RTL (82,694 cells against the
base's 83,392: flat synthesis rebuilds logic well away from the change) and
simulates both netlists on the same 4,096 random patterns at every register,
clock-gate and macro input and every output port, with register, macro and
port outputs as shared leaves. Four of the 52,596 endpoints differ:

=====================================  ==========  ===================
unit                                   registers   cells in the cones
=====================================  ==========  ===================
``g_subchannel[0].u_write_path``       2 changed   126
``g_subchannel[1].u_write_path``       2 changed   144
all units                              0 added     267 (0.32%)
=====================================  ==========  ===================

The registers are ``redirect_second`` and ``redirect_valid`` of each write
path; three buffers are shared between the two cones. Their cones reach back
to 222 leaves: the redirect queue, the cycle counter, ``read_latency``,
``train_active``, and the new terms from the command queue (walk and tail
pointers, second-beat flag) and the read path (three stage valids). The same
patch applied to the base netlist gives the netlist that the layout now
implements (83,474 cells, 185 swept); ``make eco-patch-check`` holds it equal
to the RTL's synthesis at every endpoint, and ``make eco-patch-check-bad``
fails as it must on the unpatched base netlist (4 endpoints differ).

ECO stage
---------

``make eco`` rebuilt the base layout from ``flow/base``: its final DEF has
sha1 ed15af2ba25f, release 1.1's. On its final database the stage then:

- disconnected the four D pins and swept the 185 cells that drove nothing
  after that;
- put a BUFx2 between the ``scan_en`` port and the two loads that it reached
  without a buffer (``eco_input_scan_en``, at x 203.5 um beside the pin). The
  flow's port buffering passes over inputs under case analysis, and the base's
  shift constraints held ``scan_en`` at its port; with SE now held at the
  flip-flops, the sign-off's port-buffer check fails the bare port (it did on
  the first development ECO);
- created the 267 cells and their nets, each cell started at the mean place
  of its drivers and loads and legalized with every base cell locked:
  subchannel 0's 126 cells lie within x 122.7 to 199.0 um and y 32.4 to
  65.9 um (median 36.8 um from ``redirect_valid``), subchannel 1's 141 within
  x 230.6 to 275.9 um and y 43.5 to 57.2 um (median 18.1 um). The patch's
  ``scan_mode`` leaf is taken after the port's first buffer;
- routed the 517 touched nets again, globally and in detail (no violation
  after the second iteration);
- extracted the layout and timed it in both modes at both corners. The
  copied cones missed setup at the slow corner by up to 94.8 ps, since they
  come from synthesis without placement or repair. Repair with every base
  cell locked and every untouched net kept sized 34 of the new cells (30 to
  another threshold, 3 up, 1 down), added no buffer and no hold cell, and the
  four registers ended at 49.0 ps or more;
- filled the rows and wrote the database, from which the flow's final report
  and GDS steps ran. The whole stage took about 4 minutes on 8 threads.

Slack at the four patched registers, flow's timer on the stage's own
extraction (ps, worst of the four):

=============  =======  ==========  =========  =======
scene          check    base        as copied  ECO
=============  =======  ==========  =========  =======
func SS        setup    +62.9       -95.2      +49.0
func SS        hold     +118.6      +180.9     +170.0
func FF        setup    +507.2      +417.8     +475.1
func FF        hold     +40.3       +73.0      +70.3
shift SS       setup    +8,992.9    +8,834.8   +8,979.0
shift SS       hold     +118.6      +180.9     +170.9
shift FF       setup    +9,437.2    +9,347.8   +9,405.1
shift FF       hold     +40.3       +73.0      +70.6
=============  =======  ==========  =========  =======

The worst functional setup path at SS now runs from the redirect queue's
head pointer through the queue select and the 8-bit ripple sum of the due
edge, RL and the cycle to ``redirect_valid``; it was the same path on the
base. The block's worst ends lie elsewhere and do not move: the flow's final
report gives +43.8 ps of setup at SS on the base and +43.9 ps on the ECO's
layout, and +34.6 and +9.9 ps of hold at SS and FF in functional mode on
both. The ECO's final DEF has sha1 ef31c283a248.

Failed on the way
-----------------

- The first repair also called hold repair, which padded 406 ends that met
  hold narrowly with 283 buffers across the base's nets. Hold repair now runs
  only where an end misses, keeps nothing in hand, and every net that the
  patch did not touch is kept.
- With the RTL's own synthesis as ``files.synth``, the sign-off's
  equivalence check left 15 decoder and encoder registers undecided: their
  XOR trees differ in structure between the two syntheses. ``files.synth`` is
  now the patched base netlist.
