=============================================
026 Metal-only ECO for D6 on the 2.0 layout
=============================================

Release 2.0 accepts a training that measures RL below 4 (design review,
D6). Release 2.1 makes such a training fail, as one above 11 does, by a
metal-only ECO on release 2.0's routed database: spare cells placed in the
2.0 layout are wired up, and no cell is added, removed, resized or moved.
Run 026 is the development build of the ECO in this session's build folder:
the base rebuilt, the change derived and checked, five wirings tried, and
one sign-off of the layout groups at DDR5-8800. Figures in the tables are
the flow's timer (OpenROAD) on the flow's own extraction of each layout,
unless a line says the sign-off.

Base
----

The checkout was new, so every source file was newer than the kept build,
and ``make eco`` ran the flow again from the floorplan. The final DEF came
out with sha1 ddacb0d50ef5d8805d0b6ad0a79980ecc3fd2e44, release 2.0's, and
``make base-check`` passed::

  base-check: passed, .../g8800/6_final.def is release 2.0's layout (sha1 ddacb0d50ef5...)

``make base-check-bad`` moves one filler cell of a copy by one site (54 nm)
and runs the same check on it, which fails as it must::

  <     - FILLER_0_1014 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 55836 1080 ) N ;
  >     - FILLER_0_1014 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 55890 1080 ) N ;
  base-check: FAIL, .../eco/bad/6_final.def has sha1 577f696037df..., release 2.0's layout has ddacb0d50ef5...

Change
------

``eco/rtl.patch`` adds ``latest >= MIN_LATENCY`` to the pass condition of
``deskew``. The patched RTL's synthesis (``make eco-synth``) has 82,748
cells against the released 82,751. ``eco/eco_map.py`` simulates both
syntheses on 524,288 random values of every register, macro output and
input port (``map.rpt`` beside the ECO's results)::

  synthesis: 27845 endpoints compared, 90 changed, 0 only in the released netlist, 0 only in the patched
  synthesis: changed in g_subchannel[0].u_deskew: 45 register inputs
  synthesis: changed in g_subchannel[1].u_deskew: 45 register inputs

The changed endpoints are the 40 offset registers, ``trained``,
``training_failed``, ``publishing`` and ``read_latency[1:0]`` of each
subchannel (``read_latency[5:2]`` cannot differ: with no excess, RL below 4
has those bits 0). With 131,072 values, as first run, one of subchannel 1's
45 took no differing value, so the count was raised. Synthesis rebuilt the
cones of these endpoints: 1,111 cells in the patched netlist against 1,163
in the released one, since flat synthesis rebuilds logic well away from a
change. The ECO itself uses four cells.

Neither synthesis keeps ``pass`` or ``latest`` as named nets, so the script
finds them in release 2.0's final netlist by their simulated values against
the RTL's expressions over the same register values. Each subchannel has
its pass condition as a net, with polarity, and ``latest[2]`` and
``latest[3]`` as outputs of the subtractor's full adders:

=============  ======================  ====================  ==================
subchannel     pass condition          ``latest[2]``         ``latest[3]``
=============  ======================  ====================  ==================
0              ``_056720_`` inverted   ``_056356_`` (FAx1)   ``_056359_`` (INVx1)
               (AO221x2, 3 loads)
1              ``_073588_`` (NOR2x1,   ``_052863_`` (FAx1)   ``_073584_`` (FAx1)
               13 loads)
=============  ======================  ====================  ==================

A passing training has ``latest`` at 11 or below, so ``latest[5:4]`` is 0
wherever the pass net is 1, and the change is pass AND (``latest[2]`` OR
``latest[3]``). Before any wiring the script applies the change to the final
netlist and simulates it against the patched synthesis::

  check: the final netlist with the change against the patched synthesis: 27845 endpoints, 0 differ
  check: the released final netlist against the patched synthesis: 90 of the 90 changed endpoints differ

Pass cone on the 2.0 layout
---------------------------

Before any wiring, the pass cone had this slack (worst path through the
pass net or either bit, ``eco/eco_timing.tcl`` on the flow's extraction):

=========================  ==============  ==============
grade, corner, check       subchannel 0    subchannel 1
=========================  ==============  ==============
DDR5-8800, SS, setup       +73.2 ps        +86.6 ps
DDR5-8000, SS, setup       +164.2 ps       +177.6 ps
both, FF, hold             +81.0 ps        +61.9 ps
=========================  ==============  ==============

On the sign-off's parasitics of the 2.0 layout the same script read +81.9
and +89.2 ps at DDR5-8800. Release 1.2's layout had one ``deskew`` endpoint
at -6.2 ps at 909 ps; the 2.0 layout has 73 ps in hand.

Wiring
------

Each subchannel's pass logic lies within 2 um; the nearest cluster is
spare_2, 12.2 um from subchannel 0's pins, and spare_5, 17.4 um from
subchannel 1's. The ECO stage (``eco/eco.tcl``) clears dont_touch on the
chosen spares and the cluster's tie net, takes the spares' inputs off the
tie net, moves the pass net's loads, destroys the wires of every net whose
pins changed and routes those again, globally and in detail. Each try took
about two minutes with the final report and the GDS, ended with no
router violation, and left every cell where it was::

  eco: cells added 0, removed 0, resized 0, moved 0; nets routed again 12

The slack through the change, at SS, after each try:

====  ==========================================  ============  ============  ===========  ===========
try   gates (subchannel 0; subchannel 1)          8800, sc 0    8800, sc 1    8000, sc 0   8000, sc 1
====  ==========================================  ============  ============  ===========  ===========
1     NOR2, NOR2, INVx2 on the inverted pass      -18.3 ps      -77.8 ps      +72.7 ps     +13.2 ps
      net; INVx2, NOR2, NOR2 on the pass net
2     NOR2 and AO21x1 (A1, A2 tied); OA21x2       -33.0 ps      -35.6 ps      +58.0 ps     +55.4 ps
      driving the pass net's 13 loads
3     each load tried on the old net: every       --            --            --           --
      load reaches a changed endpoint
4     NOR2 and AO21x1 into the pass driver's      -50.3 ps      -56.7 ps      --           --
      ``latest[4]`` input, pass net untouched
5     try 1 for subchannel 0, try 2 for           -17.8 ps      -40.9 ps      +73.2 ps     +50.1 ps
      subchannel 1 (kept)
====  ==========================================  ============  ============  ===========  ===========

Hold at FF after try 5 is +93.8 ps (subchannel 0) and +77.1 ps
(subchannel 1) through the change.

The cost is the same in every try. The two latest-arrival bits come from
FAx1 sum outputs, whose delay grows about 25 ps per fF: subchannel 1's
``latest[3]`` took 25.6 ps with its own loads (1.1 fF) and 104.3 ps once
the 17 um tap to the cluster was on it (4.3 fF). Any wiring taps those bits
at the cluster, and any wiring adds at least one gate stage and the wire
back to the loads, so the change costs 90 to 130 ps on paths that had 73
and 87 ps at 909 ps. Nothing can be sized, and no cluster lies nearer.
At DDR5-8000 every try meets setup.

Sign-off of the layout groups
-----------------------------

``signoff run signoff/scrb_8800_eco.toml --only logic,timing,layout,decks``
on try 5 (48 minutes): 20 checks passed, frozen (5 of 5), DRC, LVS, rtl,
crossings and power among them, and two failed:

- slack: -32.4 ps at SS, 16 endpoints, all in the two ``deskew`` units
  (subchannel 1's ``read_latency[3:0]`` and offsets, subchannel 0's
  ``read_latency[0]`` at -3.5 ps). The sign-off's timer puts subchannel 0
  at -3.5 ps where the flow's put it at -17.8 ps.
- equiv: 18 check-symbol registers of the write paths
  (``phy_data[258]`` to ``[307]``) undecided, all others proved. The
  patched RTL's own synthesis built those encoder cones differently from
  release 2.0's (176 cells against 168 for ``phy_data[259]``), although
  the write path's RTL did not change, and the check's SAT search stops
  at its conflict limit on the XOR trees: a configuration with patience 12
  left the same 18 in 5 minutes. Release 1.2's ECO met the same case
  (run 019). The sign-off's ``rtl`` check of the same final netlist
  against the patched RTL passed, and ``make equiv-final`` proves the
  final netlist against the patched RTL (run 027).

Two more wirings of subchannel 1 followed, judged by ``signoff run
signoff/scrb_8800_eco.toml --only slack`` (6 minutes each):

====  ==============================================  ===========  =====================
try   subchannel 1                                    worst        failing endpoints
====  ==============================================  ===========  =====================
6     the pass net's own inverter kept on the old     -65.5 ps     39 (offsets from the
      net; NOR2 of it and NOR2 of the bits, two                    BUFx2 stage)
      BUFx2 for the 12 other loads, INVx2 for the
      inverter's two loads
7     both OA21x2 of spare_5, seven and six loads     -28.0 ps     11
      (kept)
====  ==============================================  ===========  =====================

Try 7 is the ECO's layout (final DEF sha1 in run 027's record). Seven
wirings have missed DDR5-8800 setup by 28 ps or more, so the item stands in
``signoff/pending`` with its figure and cause, and the ECO goes on from try
7. The cluster choice is already the nearest, nothing can be sized, and a
cluster nearer to the full adders does not exist.
