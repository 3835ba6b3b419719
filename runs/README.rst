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

=====  ==========================  =========  =====  ===============  ========  =====  ===============  =======
run    stage reached               WNS (ps)   TNS    hold (ps)        overflow  DRC    area (um2)       commit
=====  ==========================  =========  =====  ===============  ========  =====  ===============  =======
001    placement, early sign-off   --         --     --               --        --     27,550 (51%)     0ed314f
002    clock tree (3 tries)        +30.9      0      +14.4            --        --     28,291 (53%)     --
003    global route (g1 to g11)    +39.7      0      +15.0            11        --     28,842 (54%)     53d14b5
004    final, extracted            +37.2      0      +9.6             11        0      28,842 (54%)     --
005    sign-off layout checks      --         --     -206 (shift)     --        0      --               --
006    final, extracted            +40.5      0      +6.2             18        0      28,772 (54%)     3ee1f7c
007    final, extracted            +46.2      0      +6.0, +6.0 sh.   15        0      29,673 (55%)     5493185
=====  ==========================  =========  =====  ===============  ========  =====  ===============  =======

The records:

- ``001-scan-port-constraints.rst``: scan ports in functional mode
- ``002-clock-tree.rst``: SRAM clocks and the regions against the tree
- ``003-route-congestion.rst``: global-route overflow above the lane slices
- ``004-first-route.rst``: detailed route to GDS
- ``005-layout-check.rst``: the first sign-off of the layout
- ``006-shift-balance.rst``: trees balanced for shift, port buffers
- ``007-shift-hold.rst``: scan clock balance and shift-mode repair
