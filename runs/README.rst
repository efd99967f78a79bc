Runs of ssw
===========

Each row is a run that decided something, with its record beside this file.
Slack is at the slow corner for setup and at the fast corner for hold,
except where the stage has ideal clocks. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1 first placement
     - detailed placement
     - +0.64
     - 0
     - not timed
     - not routed
     - not run
     - 838,933 (synthesis)
   * - 2 scan outputs
     - detailed placement
     - +0.64
     - 0
     - not timed
     - not routed
     - not run
     - 838,933 (synthesis)
   * - 3 clock tree
     - clock tree
     - +0.544
     - 0
     - +0.100
     - not routed
     - not run
     - not recorded
   * - 4 routing
     - GDS
     - +0.677
     - 0
     - +0.049
     - 1 gcell edge by 1 track
     - 0 router violations
     - 999,506
   * - 5 idle power
     - GDS
     - +0.754
     - 0
     - +0.064
     - not recorded
     - 0 router violations
     - 1,028,600
   * - 6 first whole sign-off
     - sign-off
     - +0.658
     - 0
     - +0.077
     - 1 gcell edge by 1 track
     - 0
     - 999,506
   * - 7 whole sign-off, SIGNOFF PASS
     - sign-off
     - +0.794
     - 0
     - +0.075
     - not recorded
     - 0
     - 1,028,600
   * - 8 paths and transitions of run 7
     - record only
     - +0.794
     - 0
     - +0.055 at 60 ps
     - not routed again
     - not run
     - 1,028,600
   * - 9 stepping B ECO, first sign-off
     - sign-off of ``ssw_stepb``
     - +0.793
     - 0
     - +0.071 at 60 ps
     - incremental, 0 router violations
     - 0
     - 1,031,710
   * - 10 full DRC deck, both revisions
     - extra DRC rules
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 and 0 markers
     - not recorded
   * - 11 clean checkout, both levels, SIGNOFF PASS
     - sign-off of both
     - +0.794, +0.793
     - 0
     - +0.075 (40 ps), +0.071 (60 ps)
     - 0 router violations
     - 0
     - 1,028,600 and 1,031,710
   * - 12 release runs, SIGNOFF PASS
     - release sign-off of both
     - +0.794, +0.793
     - 0
     - +0.075, +0.071
     - 0 router violations
     - 0
     - 1,028,600 and 1,031,710

   * - 13 one flow for every level
     - GDS of the base and stepping B
     - +0.794, +0.793
     - 0
     - +0.075, +0.071
     - as run 11
     - 0
     - byte for byte as run 11
   * - 14 grade closure, SRAM clocking judged at global route
     - GDS of ``ssw_156``
     - +0.537 (flow)
     - 0
     - +0.072 (flow, 60 ps)
     - 2 tracks on 2 gcell edges
     - 0 router violations
     - 1,033,811
   * - 15 grade whole sign-off, SIGNOFF PASS, extra DRC rules
     - sign-off of ``ssw_156``
     - +0.599
     - 0
     - +0.094 (60 ps)
     - 2 tracks on 2 gcell edges
     - 0 markers, 862 rules
     - 1,033,810
   * - 16 clean checkout, three levels, SIGNOFF PASS
     - sign-off of all three
     - +0.794, +0.793, +0.599
     - 0
     - +0.075, +0.071, +0.094
     - 0 router violations
     - 0
     - 1,028,600, 1,031,710 and 1,033,811
   * - 17 release runs, SIGNOFF PASS
     - release sign-off of all three
     - +0.794, +0.793, +0.599
     - 0
     - +0.075, +0.071, +0.094
     - 0 router violations
     - 0
     - 1,028,600, 1,031,710 and 1,033,811
   * - 18 compact, first layout, TopMetal1 pitch judged at global route
     - GDS of ``ssw_compact``, sign-off without record
     - +0.970
     - 0
     - +0.085 (60 ps)
     - 1 track on 1 gcell edge
     - 0 router violations
     - about 1,018,700
   * - 19 compact hot spots judged at global route
     - GDS of ``ssw_compact``
     - +0.834 (flow)
     - 0
     - +0.087 (flow, 60 ps)
     - none
     - 0 router violations
     - 1,023,541
   * - 20 compact whole sign-off, SIGNOFF PASS
     - sign-off of ``ssw_compact``
     - +0.886
     - 0
     - +0.098 (60 ps)
     - none
     - 0 markers, 862 rules
     - 1,023,541
   * - 21 clean checkout, four levels, SIGNOFF PASS
     - sign-off of all four
     - +0.794, +0.793, +0.599, +0.886
     - 0
     - +0.075, +0.071, +0.094, +0.098
     - 0 router violations
     - 0
     - 1,028,600, 1,031,710, 1,033,811 and 1,023,541
   * - 22 release runs, SIGNOFF PASS
     - release sign-off of all four
     - +0.794, +0.793, +0.599, +0.886
     - 0
     - +0.075, +0.071, +0.094, +0.098
     - 0 router violations
     - 0
     - 1,028,600, 1,031,710, 1,033,811 and 1,023,541
   * - 23 compact revision A0 with spare cells, SIGNOFF PASS
     - sign-off of ``ssw_compact``
     - +0.767
     - 0
     - +0.053 (60 ps)
     - none
     - 0 markers, 862 rules
     - 1,031,858
   * - 24 A1 metal change on A0
     - GDS of ``ssw_compact_a1``
     - +0.403 (flow); +0.079 (sign-off, slack only)
     - 0
     - +0.058 (flow, 60 ps)
     - none (global route of the changed nets)
     - 0 router markers
     - 1,031,858
   * - 25 A1 whole sign-off, SIGNOFF OPEN (frozen)
     - sign-off of ``ssw_compact_a1``
     - +0.079
     - 0
     - +0.053 (60 ps)
     - none
     - 0 markers, 862 rules
     - 1,031,858
   * - 26 A1 with the tapped nets' wiring kept, SIGNOFF PASS
     - sign-off of ``ssw_compact_a1``
     - +0.344 (flow); +0.011
     - 0
     - +0.053 (60 ps)
     - none
     - 0 router markers
     - 1,031,858
   * - 27 clean checkout, five levels, SIGNOFF PASS
     - sign-off of all five
     - +0.794, +0.793, +0.599, +0.767, +0.011
     - 0
     - +0.075, +0.071, +0.094, +0.053, +0.053
     - 0 router violations
     - 0
     - 1,028,600, 1,031,710, 1,033,811, 1,031,858 and 1,031,858
   * - 28 release runs, SIGNOFF PASS
     - release sign-off of all five
     - +0.794, +0.793, +0.599, +0.767, +0.011
     - 0
     - +0.075, +0.071, +0.094, +0.053, +0.053
     - 0 router violations
     - 0
     - 1,028,600, 1,031,710, 1,033,811, 1,031,858 and 1,031,858
   * - 29 power record of the base
     - power check of ``ssw``
     - not timed
     - not timed
     - not timed
     - as run 27
     - as run 27
     - 1,028,600
   * - 30 candidate trees of ``ssw_lp``, c5 taken
     - power, slack, clocks and electrical checks of ``ssw_lp``
     - +1.009 (c5)
     - 0
     - +0.090 (60 ps, c5)
     - none
     - 0 router violations
     - 1,022,973 (c5)
   * - 31 low-power level, SIGNOFF PASS
     - sign-off of ``ssw_lp``
     - +1.009
     - 0
     - +0.090 (60 ps)
     - none
     - 0 router violations
     - 1,022,973
   * - 32 clean checkout, six levels, SIGNOFF PASS
     - sign-off of all six
     - +0.794, +0.793, +0.599, +0.767, +0.011, +1.009
     - 0
     - +0.075, +0.071, +0.094, +0.053, +0.053, +0.090
     - 0 router violations
     - 0
     - as runs 27 and 31
   * - 33 release runs, SIGNOFF PASS
     - release sign-off of all six
     - +0.794, +0.793, +0.599, +0.767, +0.011, +1.009
     - 0
     - +0.075, +0.071, +0.094, +0.053, +0.053, +0.090
     - 0 router violations
     - 0
     - as runs 27 and 31
   * - 34 extra DRC rules on ``ssw_lp``, PASS
     - DRC of the low-power level's GDS; six layouts rebuilt
     - not timed
     - not timed
     - not timed
     - as run 31
     - 0, extra rules included
     - as run 31
   * - 35 clean checkout on a replaced machine, six levels, SIGNOFF PASS
     - sign-off of all six
     - +0.794, +0.793, +0.599, +0.767, +0.011, +1.009
     - 0
     - +0.075, +0.071, +0.094, +0.053, +0.053, +0.090
     - 0 router violations
     - 0
     - as runs 27 and 31
   * - 36 two RTL repairs, six levels laid out again
     - GDS of all six
     - +0.771, +0.771, +0.552, +0.711, +0.056, +0.774 (flow)
     - 0
     - +0.053, +0.074, +0.059, +0.067, +0.067, +0.066 (flow)
     - base 3 gcell edges by 1 track, grade and low-power 2 by 2, A0 1 by 2
     - 0 router violations
     - base 1,020,277
   * - 37 clean checkouts, six levels of the repaired RTL, five SIGNOFF PASS, A1 FAIL
     - sign-off of all six
     - +0.858, +0.858, +0.604, +0.649, -0.200 (A1 not signed off), +0.951
     - 0
     - +0.077, +0.068, +0.080, +0.079, +0.079, +0.075
     - as run 36
     - 0
     - as run 36
   * - 38 core reset flag wrapper, read data spare clusters, A1 joins and wake splice
     - GDS of all six
     - +0.919, +0.919, +0.487, +0.807, +0.566, +0.891 (flow)
     - 0
     - +0.075, +0.074, +0.039, +0.082, +0.082, +0.078 (flow)
     - as run 36
     - 0 router violations
     - base 1,021,344
   * - 39 clean checkouts, six levels, SIGNOFF PASS
     - sign-off of all six
     - +1.004, +0.900, +0.567, +0.843, +0.645, +0.976
     - 0
     - +0.063, +0.077, +0.052, +0.074, +0.077, +0.083
     - as run 38
     - 0
     - as run 38
   * - 40 release runs, SIGNOFF PASS, extra DRC rules on all six levels
     - release sign-off of all six
     - as run 39
     - 0
     - as run 39
     - as run 38
     - 0, extra rules included
     - as run 38

Runs 1 to 5 read the flow's own timing (the router's timer and its own
extraction). Runs 6, 7, 9 to 12 and 15 to 17 are the sign-off command's,
run 8 reads run 7's reports, run 13 holds run 11's figures because its
layouts are byte for byte those of run 11, and runs 14 and 19 read the
flow's timing. Run 18 is the sign-off command's, from a run without
``--record``, and runs 20 to 23 are the sign-off command's, run 20 its
recorded run of the compact's release 1.2 layout and run 23 that of its
revision A0. Run 24 reads the flow's timing and one sign-off run of the
slack and electrical checks, and run 25 is the sign-off command's recorded
run of revision A1. Run 26 reads the flow's timing and the sign-off
command's recorded run of revision A1 with the tapped nets' wiring kept.
Runs 27 and 28 are the sign-off command's, on the release 1.3 layouts.
Runs 29 to 31 are the sign-off command's: run 29 its power check of the
base, run 30 its power and timing checks of each candidate tree, and run 31
its recorded run of the low-power level. Runs 32 and 33 are the sign-off
command's, on the release 1.4 layouts. Run 34 is the sign-off command's
DRC check with the extra rules on the low-power level's GDS, beside a
rebuild of the six layouts on a replaced machine, and run 35 the sign-off
command's whole sign-off of the six levels from a clean checkout there.
Run 36 reads the flow's timing of the six levels of the repaired RTL, and
run 37 is the sign-off command's recorded whole sign-off of them from clean
checkouts. Run 38 reads the flow's timing of the six levels of the frozen
RTL and the sign-off command's crossing, slack, electrical and parasitics
checks, and run 39 is the sign-off command's recorded whole sign-off of
them from clean checkouts. Run 40 holds the sign-off command's release
runs of the same layouts, its DRC check with the extra rules and its
second mutant draw.
``signoff.csv`` holds the figures of the six levels from run 39, written by
``signoff run --record``.
