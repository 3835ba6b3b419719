====
Runs
====

Each run that decided something about the layout has a record here. The
figures are the flow's own reports on the stage named (slow corner for
setup, fast corner for hold, functional mode unless marked), or the
sign-off's where the stage is a sign-off run. Area is the design area of
standard cells and macros, with its share of the core. Commit is the one
that holds the run's settings; a dash marks a try that was not kept as it
ran.

=====  ==========================  =========  =====  ================  ========  =====  ===============  =======
run    stage reached               WNS (ps)   TNS    hold (ps)         overflow  DRC    area (um2)       commit
=====  ==========================  =========  =====  ================  ========  =====  ===============  =======
001    placement, early sign-off   --         --     --                --        --     27,550 (51%)     0ed314f
002    clock tree (3 tries)        +30.9      0      +14.4             --        --     28,291 (53%)     --
003    global route (g1 to g11)    +39.7      0      +15.0             11        --     28,842 (54%)     53d14b5
004    final, extracted            +37.2      0      +9.6              11        0      28,842 (54%)     --
005    sign-off layout checks      --         --     -206 (shift)      --        0      --               --
006    final, extracted            +40.5      0      +6.2              18        0      28,772 (54%)     3ee1f7c
007    final, extracted            +46.2      0      +6.0, +6.0 sh.    15        0      29,673 (55%)     5493185
008    sign-off (stopped)          --         --     --                --        --     --               38b7ad7
009    sign-off, whole             +45.8      0      +10.1, +7.8 sh.   --        0      29,453 (55%)     be00091
010    final, ECO; sign-off        +47.2      0      +12.3, +12.3 sh.  19        --     29,561 (55%)     3515845
       (stopped)
011    final; sign-off, whole      +34.6      0      +8.2, +8.2 sh.    37        0      29,484 (55%)     8f80fc4
012    final, extracted            +11.3      0      +8.6, +8.6 sh.    --        --     28,799 (54%)     f48d612
013    final; sign-off, whole      +36.7      0      +4.8, +1.5 sh.    2         0      28,843 (54%)     f9a81c0
014    clean build; sign-off,      +36.7      0      +4.8, +1.5 sh.    2         0      28,843 (54%)     b31008e
       whole (release 1.0)
015    release sign-off            +36.7      0      +4.8, +1.5 sh.    --        0      28,843 (54%)     b31008e
016    final; sign-off timing,     +50.0      0      +6.5, +6.5 sh.    49        --     28,280 (53%)     ecb581d
       routing and power
017    clean build; sign-off,      +50.0      0      +6.5, +6.5 sh.    49        0      28,280 (53%)     fcab5db
       whole (release 1.1)
018    release sign-off            +50.0      0      +6.5, +6.5 sh.    --        0      28,280 (53%)     fcab5db
019    functional ECO; sign-off    +50.1      0      +6.5, +6.5 sh.    --        --     28,286 (53%)     4417a5c
       logic and timing
020    clean build; sign-off,      +50.4      0      +6.5, +6.5 sh.    --        0      28,286 (53%)     4417a5c,
       whole (release 1.2)                                                                               9f7cd25
021    release sign-off            +50.4      0      +6.5, +6.5 sh.    --        0      28,286 (53%)     9f7cd25
022    release 1.2's layout at     -40.6      -1.26  +6.5 (FF)         --        --     28,286 (53%)     93c7424
       909 ps, sign-off timing     (909 ps)   ns
023    new layout at 909 ps (3     +30.4      0      +6.6, +6.6 sh.    7         0      28,213 (53%)     0dbf906
       tries); sign-off, whole,    (909 ps)
       both grades
024    clean build; sign-off,      +30.4      0      +6.6, +6.6 sh.    7         0      28,213 (53%)     da46cdd
       whole, both grades          (909 ps)
       (release 2.0)
025    release sign-off, both      +30.4      0      +6.6, +6.6 sh.    --        0      28,213 (53%)     da46cdd
       grades                      (909 ps)
026    metal-only ECO on the 2.0   -28.0      -0.15  +6.6, +6.6 sh.    --        0      28,213 (53%)     b66a603
       layout (7 tries); sign-off  (909 ps)   ns
       layout groups, slack
027    sign-off, whole, both       -28.0      -0.15  +6.6, +6.6 sh.    --        0      28,213 (53%)     5d86620
       grades (release 2.1)        (909 ps)   ns
028    layout from the patched     +27.3      0      +7.0 (FF)         8         0      28,142 (53%)     74d40de
       RTL; preliminary checks     (909 ps)
029    sign-off, whole, both       +37.8      0      +5.3, +5.3 sh.    --        0      28,142 (53%)     720f33f
       grades (release 2.2)        (909 ps)
030    RTL check's cause (2 tries  +18.7      0      +6.3 (FF)         21        0      28,306 (53%)     595417e
       on placements); layout of   (909 ps)
       the renamed netlist
031    clean build; sign-off,      +40.1      0      +6.0, +6.0 sh.    21        0      28,306 (53%)     595417e
       whole, both grades          (909 ps)
       (release 2.2)
=====  ==========================  =========  =====  ================  ========  =====  ===============  =======

The records:

- ``001-scan-port-constraints.rst``: scan ports in functional mode
- ``002-clock-tree.rst``: SRAM clocks and the regions against the tree
- ``003-route-congestion.rst``: global-route overflow above the lane slices
- ``004-first-route.rst``: detailed route to GDS
- ``005-layout-check.rst``: the first sign-off of the layout
- ``006-shift-balance.rst``: trees balanced for shift, port buffers
- ``007-shift-hold.rst``: scan clock balance and shift-mode repair
- ``008-full-signoff.rst``: the first whole sign-off, stopped; scan outputs
  driven in functional mode
- ``009-full-signoff.rst``: the first whole sign-off to report every check
- ``010-lvt-tree-eco.rst``: LVT clock trees, the ECO stage, Gray-bus spread
- ``011-signoff.rst``: shift-mode exception on synchronizer first stages,
  sign-off of the RTL freeze
- ``012-hold-buffers.rst``: hold buffers by end and scene, hold delay cells,
  SRAM clocks up their tree, the hold margin
- ``013-signoff.rst``: sign-off of the RTL frozen at 91c6df7 with the hold
  fixes; the SRAM clock bound that keeps the skew over every sink
- ``014-release.rst``: release 1.0 at b31008e, built from a clean checkout
  (run 014, printout ``014-signoff.log``) and the release run (run 015,
  ``015-release.log``); the hand-off manifest with checksums
- ``016-scan-clock.rst``: hold cells by class and by mode and corner, and
  power by group, before and after; one scan_clk tree with the shift
  balance in its taps, chains stitched by clock leaf, no hold repair on the
  global routes
- ``017-release.rst``: release 1.1 at fcab5db, built from a clean checkout
  (run 017, printout ``017-signoff.log``) and the release run (run 018,
  ``018-release.log``); the hand-off manifest with checksums
- ``019-eco.rst``: the functional ECO for D4 on release 1.1's routed
  database: bench change, patch by unit, the ECO stage, slack at the
  patched registers before and after
- ``020-release.rst``: release 1.2, built from a clean checkout (run 020,
  printouts ``020-signoff.log`` and ``020-signoff-again.log``) and the
  release run (run 021, ``021-release.log``); the hand-off manifest with
  checksums
- ``022-baseline-909.rst``: release 1.2's layout timed at 909 ps before any
  change for the DDR5-8800 grade; failing endpoints by unit and cause, the
  ten worst paths
- ``023-layout-909.rst``: the 2.0 layout built at 909 ps (three layouts and
  what each fixed), its sign-off under both grades, the ten worst paths
  after
- ``024-release.rst``: release 2.0 at da46cdd, built from a clean checkout
  (run 024, printout ``024-signoff.log``) and the release runs of both
  grades (run 025, ``025-release.log``); the hand-off manifest with
  checksums
- ``026-eco.rst``: release 2.1's metal-only ECO for D6 on the 2.0 layout:
  the base rebuilt and checked, the change found and checked before wiring,
  the pass cone's slack before and after at both grades, seven wirings,
  the sign-off of the layout groups
- ``027-eco-signoff.rst``: release 2.1 signed off under both grades, with
  the open items
- ``028-layout-patched.rst``: release 2.2's layout from the patched RTL
  (training lower bound and the order of reads and redirects across a lane
  reset), the clock skew over every sink, the preliminary sign-off and own
  checks
- ``029-signoff.rst``: release 2.2 signed off under both grades, with the
  DDR5-8800 run repeated alone
- ``030-rtl-names.rst``: the cause of the RTL check's unpaired registers
  (synthesis's names of arrays of two or more unpacked dimensions), two tries
  on placed layouts, and the layout built from the renamed netlist
- ``031-signoff.rst``: release 2.2 built and signed off under both grades
  by one ``make signoff`` from a clean checkout, with the own checks
- ``eb4-drift.log``: the bench's failing run at ``EB_DEPTH`` 4

The RTL is frozen at commit 91c6df7; runs 013, 014 and 015 sign it off, run
015 as the release run of release 1.0 (commit b31008e), and runs 017 and
018 sign off release 1.1 (commit fcab5db), run 018 as its release run. Release
1.2 adds the D4 change of e1d7069 to that freeze; runs 020 and 021 sign it
off, run 021 as its release run. Run 011 signed off the earlier freeze at
4d295cd. Runs 022 and 023 keep release 1.2's RTL: run 022 times release
1.2's layout at 909 ps, and run 023 builds the 2.0 layout at 909 ps and
signs it off under both grades. Runs 024 and 025 sign off release 2.0
(commit da46cdd), run 025 as the release run of both grades. Runs 026 and
027 keep release 2.0's sources and layout and add release 2.1's patches and
metal-only ECO; the DDR5-8000 figures of run 027 are in its record. Runs
028 and 029 build release 2.2's first layout from the sources with the
patches of ``patches/series``; its sign-off failed the RTL check. Run 030
finds the cause and builds the layout again from the renamed netlist, and
run 031 signs release 2.2 off under both grades from a clean checkout of
commit 595417e.

``signoff.csv`` holds the sign-off's main figures. It is written by the
sign-off command (``signoff run signoff/scrb.toml --record``), not by hand,
and each later whole run must come within 2% of it. Run 013 wrote the
figures that runs 014 and 015 met; run 016 wrote those of its layout for
placement, routing, slack and power (cell area, wire length, slack, power),
and the bench, synthesis and exception figures stay those of run 013. Run
020 wrote all 19 again for the ECO's layout (its second sign-off command
wrote the same), which run 021 met. Run 023 wrote the 2.0 layout's figures
for both configurations (``scrb`` and ``scrb_8800``), each with ``--record``;
run 024 wrote them again, byte for byte, and run 025 met them. Run 027
wrote the ECO's figures under the configurations' own names (``scrb_eco``
and ``scrb_8800_eco``); those rows were removed with the configurations'
use. Run 029 wrote release 2.2's first layout's figures for ``scrb`` and
``scrb_8800``, and run 031 wrote those of its layout now.
