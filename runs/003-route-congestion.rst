==================================
003 Global-route overflow
==================================

The first global route after the clock tree ended with overflow, all of it
above the lane slices and the tracker region and most of it vertical::

    [INFO GRT-9010] 3062 gcell edges exceed the adjusted capacity by 3402 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (155.0, 29.6) (157.3, 31.9) um: 117% of what detailed routing can fill

The congestion map put the hot gcells along y = 15 to 45 um, from lane 5 to
the centre. The nets there were mostly between lane registers and unnamed
gates. The regions were built from instance names, and the flat netlist
gives the gates between a lane's registers no module name, so the slices
held registers only: they stood half empty (22 to 44% of 30 um) while their
logic was packed against their top edge at the placement density.

Two tries on the symptom did not help: a lower placement density (0.55)
and a lower routability target of the placer (0.9) both ended worse, at
4,308 and 3,968 tracks. Giving the upper layers a smaller reserve (10%)
left 426, with more of the die rated hard to fill by detailed routing.

The fix is in the regions. Each region now takes in the unnamed cells whose
nets stay within it, and is as deep as its cells need at 45% (the tracker
at 50%). The check lanes, with half the pins, get narrow, deep slices.
With M4 to M7 at a 15% reserve and the placement density at 0.58, the
overflow fell to a few tracks on single gcell edges.

====  ===========================================  ========  =========  ======  =========
run   change                                       overflow  setup SS   hold    area
                                                   tracks    ps         FF ps   um2
====  ===========================================  ========  =========  ======  =========
g1    as built, 30 um slices of registers            3,402    +43.3      +15.0  28,544
g2    upper layers at 10% reserve                      426    +25.1      +15.0  28,553
g3    placement density 0.55                         4,308    +31.9      +13.5  28,811
g4    placer routability target 0.9                  3,968    +12.0      +15.0  28,870
g5    slices sized by their area at 45%              1,061    +21.9      +13.8  28,856
g6    g5 with upper layers at 15% reserve              132    +35.4      +15.0  28,849
g8    slices take in their unnamed logic                20    +38.8      +15.0  28,882
g9    tracker region likewise, at 50%                   21    +39.6      +15.0  28,787
g10   placement density 0.58                            11    +39.7      +15.0  28,842
g11   hold margin 25 ps at the clock tree stage          8    +23.9      +15.7  29,694
====  ===========================================  ========  =========  ======  =========

Setup and hold are the worst slack at global route (slow corner for setup,
fast for hold); total negative slack was 0 in all. g2 to g4 were reverted.
g7 (100 rounds of rip-up instead of 30) stopped at its own limit after 22
rounds with g6's 132 tracks. g11 took 19,952 hold buffers at the clock tree
stage instead of 8,131 to save 3 tracks, and was reverted. The remaining
tracks sit on gcell edges that the router reports as having free tracks;
detailed routing of g10 ended with no violation (run 004). The congestion
maps were read with our own tally of the router's report, by 20 um bins.
