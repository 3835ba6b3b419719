===========================
004 Detailed route to GDS
===========================

From global route g10 (run 003) the layout went through detailed routing,
antenna checks, fill cells, the final report on extracted wires and the GDS
merge. Detailed routing on M2 to M7 (M1 for pin access only) started at
10,525 violations and ended with none after 6 rounds, in 20 seconds::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 1124489 um.

The kit has no antenna rules, so antenna repair found nothing to do. Filler
and decap cells fill every row (163,022 of them); the flow has no metal fill
for this kit. The GDS merge streamed the DEF with the cells' GDS and no
orphan cell; the SRAMs are empty abstracts in it.

=========================  ================  ================
item                       global route g10  final, extracted
=========================  ================  ================
setup, slow                +39.7 ps          +37.2 ps
setup, fast                +223.3 ps         +228.3 ps
hold, slow                 +30.0 ps          +16.8 ps
hold, fast                 +15.0 ps          +9.6 ps
core_clk latency, slow     --                267 to 373 ps
router violations          --                0
design area                28,842 um2        28,842 um2 (54%)
=========================  ================  ================

Total negative slack was 0 at both corners. Only functional mode was timed in
the flow; the sign-off run on this layout (run 005) found what this left
unchecked.
