Bentbill-SSW design review
==========================

Before design work started, the Bentbill-SSW block plan was read against the
requirements with the aim of breaking it. Concrete cases were worked through
it step by step, and its budgets were recomputed. Only faults that could be
shown with a failing case are listed. Rows R1 to R8 come from the first
reading, rows S1 to S6 from a second reading of the revised plan, rows
G1 to G3 from a reading of the plan's 156.25 MHz grade, rows C1 to C4
from a reading of its compact derivative, rows M1 to M4 from a reading
of revision A1 of the compact, hunting faults at limits, on errors and at
mode changes, and rows P1 to P3 from a reading of the low-power level
against its budgets, with the clock network's power rebuilt part by part
from the netlist, the extracted wire and each pin's activity. The plan
carries every fix below.

The bench runs named here are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 12 28 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Counting every register that the plan named on the sync-mark path,
       ``wcs_freq_valid`` rose in cycle 13, one past the limit of 12.
     - Blocks a target
     - The timestamp is formed in the best-phase stage. The expected mark
       time and the timing correction are added when the prefetch returns,
       so one subtraction remains, and it shares the cycle that crosses the
       die. The plan's path table lists every register.
     - ``workload`` figure ``mark_to_freq_cycles``, and ``phases``
   * - R2
     - The root clock gates followed the search window. A fit that straddled
       a window close stopped for the gap and returned after 640 cycles.
       After reset, with no window programmed, the register file had no
       clock, so the first APB write never got an acknowledge and
       ``apb_ready`` stayed low.
     - Blocks function
     - Each root gate is enabled by its own unit's pending work: a tracker
       that owns a record, an SRAM access, a pending result or table write,
       an APB request until its acknowledge falls.
     - ``window_close``, ``reset_core``, ``reset_apb``. Idle power is
       measured only after work drains.
   * - R3
     - The loop held one prefetched table word. Spiral s's fit returned
       after windows s+1 and s+2 had prefetched, so s was corrected with
       s+2's value, and learning wrote that into s's entry.
     - Corrupts state
     - Each record's descriptor carries its spiral index and position
       correction. Windows never overlap, a window holds one record at most,
       and a record outside a window is dropped and counted.
     - ``learning``
   * - R4
     - Chosen by cell count alone, ``TRACKERS`` could be 1. Fits of 600
       cycles then returned 900 and 1,200 cycles after close and the record
       pool ran out. Even two trackers busy for 600 cycles fell behind at a
       mean spacing of 290 cycles.
     - Blocks a target
     - A tracker is busy at most 450 cycles a record. ``TRACKERS`` is 2 or
       3, chosen by cell count among the values that meet the workload
       goals. The workload has gaps down to 250 cycles.
     - ``workload`` figures ``fit_latency_cycles``,
       ``crossings_dropped`` and ``crossing_interval_cycles``
   * - R5
     - A fit was valid with two points a flank and non-parallel lines.
       Noisy flanks with slopes of 75 and 74 put the center of a 7-point
       record at -296, and a slope difference of 0.1 overflowed
       ``srv_pos_err``, which learning then stored.
     - Corrupts state
     - A fit is valid only with a rising slope above zero, a falling slope
       below zero and a center inside the record. Position errors and
       corrections saturate.
     - ``degenerate``
   * - R6
     - With the base transition bar of 1.2 ns in the locked limits, the
       stepping B configuration could not set 0.8 ns, so that bar rested on
       the SDC alone. A second claim, that stepping B could not tighten the
       locked hold uncertainty, did not hold: an entry for every clock that
       names its modes binds ahead of the locked catch-all.
     - Costs a target
     - The locked limits hold no transition bar. Each revision's
       configuration sets its own (1.2 ns and 0.8 ns) with its SDC.
       Stepping B sets 0.06 ns of hold uncertainty for every clock in both
       modes.
     - Stepping B sign-off, runs 9 and 11: the ``sdc`` check's
       ``uncertainty`` and ``limits`` items hold 0.06 ns and 0.8 ns in both
       modes, and ``electrical`` finds no pin over 0.8 ns
   * - R7
     - A firmware SRAM write reached the core side, and ``rst_n`` fell before
       the acknowledge crossed back. The plan said nothing was written, but
       the SRAM has no reset and the word was written.
     - Minor
     - The specification states that such a write may or may not have
       reached the SRAM.
     - ``reset_core``
   * - R8
     - The locked ceiling of 64,000 cells lets a netlist far above the
       planned 32,000 pass the size check.
     - Minor
     - No change. The ceiling is twice the plan because synthesis settings
       alone move the count by half. The size is held to the plan by the
       ``TRACKERS`` choice and recorded unit by unit.
     - Cell count by unit, in the block plan
   * - S1
     - A mark whose correlation peak is at sample 0 of word n+1 passed the
       threshold first at sample 7 of word n. Only word n's eight phases were
       compared, so the mark was timestamped one sample early.
     - Blocks function
     - When a word first passes in a window, the detector also takes the
       next word's best correlation and keeps the larger, a tie keeping the
       earlier. This adds one stage, and the path now takes exactly 12
       cycles.
     - ``phases``, with marks straddling a word boundary
   * - S2
     - A fit returned after the next window had opened. The descriptor held
       no times, so the center, counted from the record's first point, was
       turned into a position error against the next spiral's expected
       crossing count.
     - Blocks function
     - The descriptor holds the record's sample offset, the first point's
       sample number minus its own spiral's expected crossing count.
     - ``learning`` and ``workload``, with fits returning after the next
       window opened
   * - S3
     - With a shift of 4 and a corrected error alternating between +5 and
       -5 around a true value of 0, an arithmetic shift stepped by 0 and -1,
       so the correction walked to -5 and stayed there. A steady error of +7
       was never learned.
     - Corrupts state
     - The magnitude of the error is shifted, the sign restored, and the
       correction moves by at least one LSB whenever the error is not zero.
     - ``learning``, with alternating positive and negative errors
   * - S4
     - Firmware left the block alone for a whole pass. The register file's
       clock was off, so the drop counter missed the drops and the
       interrupt never rose.
     - Blocks function
     - The register file's root gate is also open while any status, counter
       or interrupt event is pending.
     - ``workload``, reading the counters only at the end, and ``pool``,
       checking the drop counter and interrupt without polling
   * - S5
     - An envelope held above the low threshold kept its record open past
       512 points and past its window close. No rule ended it, so the
       writer overran the buffer and never released it.
     - Corrupts state
     - A record is abandoned at 512 points or when its window closes. Its
       buffer is freed, a status code is left, the crossing is counted as
       dropped, and a new record needs the envelope to fall below the low
       threshold and rise again.
     - ``pool``
   * - S6
     - ``rst_n`` fell during a learning write. The asynchronous clear
       reached the address and enable registers of the table SRAM at
       slightly different times, and a clock edge in between wrote a word
       that was not being written.
     - Corrupts state
     - The assertion of ``rst_n`` is synchronized too. The SRAM enables are
       forced low one edge before the registers clear.
     - ``reset_core``, with a reset during learning writes, checking that
       the table words not being written are intact
   * - G1
     - The grade keeps the base's supply grid while its current rises by
       156.25/137.5 = 1.136. A base drop of 2.8% would have become 3.18%.
     - None as shown
     - The base's measured drop is 0.059% per rail, so the grade's is near
       0.07%. The plan states this, and the grid stays.
     - The grade's ``ir`` sign-off check (runs 15 and 16)
   * - G2
     - Synthesis at 6.4 ns, the 0.8 ns transition limit and hold repair at
       60 ps grow the netlist. At 5% to 10% more cell area the base's core
       holds 56% to 58%, so a floorplan check held to 54% fails the grade.
     - Costs margin
     - The grade's utilization is a result of its own synthesis, bounded at
       60% at the floorplan. The floorplan check holds the grade to the
       base's outline, pins and SRAM places, and reports utilization
       against that bound.
     - ``make LEVEL=ssw_156 check-floorplan`` and the utilization measure
       of the grade (runs 14 and 16)
   * - G3
     - The only outline limit was an area maximum. A 1,800 x 1,200 um die,
       or the same area at another aspect ratio and pin order, passed
       every locked item, yet could not replace the base.
     - Costs integration
     - The locked limits hold die width and height to the base's 1,808.73
       x 1,205.82 um. The grade's configuration has a ``[frozen]`` table
       from the base's final layout keeping ports, pins, pin order and
       outline, and its abstract is compared with the base's.
     - The ``goals`` and ``frozen`` sign-off checks of ``ssw_156`` (runs 15
       and 16), and ``make views-grade``, which compares the two abstracts
   * - C1
     - The base's global placement (target density 0.65, one site of
       padding each side) meets 71% of the compact's rows unpadded and about
       87% padded, so placement stops at once. Padded cells after repair
       would need 99% of the rows, so padding across the block is no lever.
     - Blocks the flow
     - The level places at its own target density of 0.9 without padding
       across the block. Padding or partial blockages go only where the
       congestion map shows a cause, with their area counted: one blockage
       of 1,800 um2 at the trunk end was taken, a pocket blockage and mux
       cell padding were tried and not taken.
     - The compact's placement in CI, and runs 18 and 19 with their
       congestion and density maps
   * - C2
     - Scaled from the grade's tightest area (86% of what detailed routing
       can fill), the compact's hot spots reach 100% to 120%. A coarser
       Metal5 pitch frees about 4.5% of Metal5, the least used layer, and
       nothing on Metal2. The TopMetal1 via stacks to the rails take about
       11% of the vertical Metal2 and Metal4 tracks at the 75.6 um pitch.
     - Blocks routing
     - The TopMetal1 pitch comes first: 151.2 um gave back 7.1% of the
       Metal2 and 6.2% of the Metal4 tracks. Then density at the trunk end.
       The Metal5 pitch stays, with the SRAM grid at 20.16 um.
     - Global route overflow by layer and the congestion maps of runs 18
       and 19: no edge over its adjusted capacity, tightest area 110%
   * - C3
     - The base's row rounding gives 275 rows (1,692,340 um2) and rounding
       down 274 rows (1,680,316 um2), both over the 1,670,000 um2 bound.
       Only a die set by the level reaches 273 core rows, and the whole-site
       core width then gives 70.36%.
     - Blocks the die goal
     - The level sets the die height (1,054.62 um) and the die follows at
       3:2, 1,581.93 x 1,054.62 um. Utilization is a result, reported
       against 70% with half a point either way.
     - ``goals`` of the compact's sign-off (run 20), its floorplan check
       and its utilization measure
   * - C4
     - The same power in a core 1.31 times smaller raises rail and via drop
       by about that factor, to about 0.08%, not 0.06%.
     - None as shown
     - The plan states 0.08% at the base's grid, and under twice that with
       TopMetal1 at 151.2 um.
     - The compact's ``ir`` sign-off check (runs 18 and 20)
   * - M1
     - ``irq_level`` is clocked by the register file's gated clock, whose
       wake covers marks, fits, drops and APB work but not
       ``srv_pos_valid``, which leaves one cycle after the fit event. With
       ``IRQ_ENABLE`` = 0x20 and no APB traffic, a limit event sets bit 5
       while that clock is off, and ``apb_irq`` stays low until the next
       event, for good once ``CTRL.enable`` is cleared.
     - Blocks function
     - The limit event joins the register file's wake in the A1 RTL, and
       the ECO splices it into the clock gate's enable through a spare
       gate, timed as a clock-gating check. The status and enable flops
       take the register file's gated clock.
     - A1 bench run ``limit`` (the limit as the only event, against a fit
       at three ``pclk`` phases, with ``CTRL.enable`` cleared in three
       cases), A1's equivalence proofs, and the clock-gating check of
       ``u_cg_regs`` in A1's sign-offs (runs 25 and 26)
   * - M2
     - The flow's removal of unloaded buffers and tie cells, after scan
       replacement and after stitching, destroys every buffer and tie cell
       whose output drives nothing, and buffer removal at global placement
       can take more. Spare buffers with open outputs and their tie cells
       would be gone from A0's masks, and nothing would show it until A1.
     - Blocks the ECO
     - Spare cells carry the prefix ``spare_cNN_`` and are fixed and
       don't-touch (the flops from the clock tree on). The removal of
       unloaded cells skips them, and buffer removal and the tie fanout
       repair keep don't-touch cells. The floorplan check counts them by
       master and cluster after placement and on the final database.
     - Floorplan check of A0's placed and final layouts in CI and in run
       39 (1,000 of 1,000 spares), with the failing case ``damaged_spares.def``
       (a removed and a resized buffer among nine faults)
   * - M3
     - A1's ``[frozen]`` table kept only base layers, pins and outline.
       Metal5 carries a quarter of the routed demand and the east and west
       pins. An incremental route of a changed net that used it, or of a
       neighbour that the router rips up, changes Metal5 or Via4 and still
       passes.
     - Costs the metal-only target
     - ``[frozen]`` also keeps Metal5, Via4, TopVia1, TopMetal1, TopVia2
       and TopMetal2. Every other wire is held as a special net while the
       changed nets alone are routed on Metal2 to Metal4, and the patch
       touches no other net that reaches Metal5 in A0. The outputs of 14 of
       the 16 position-error registers reach Metal5 too, and no other net
       carries their value: the patch names them as tapped, and each keeps
       its whole A0 wiring and gains only a branch below Metal5 to the
       piece of that wiring nearest its new pins.
     - A1's ``frozen`` sign-off check (run 26: 10 of 10 items; run 25, with
       the 14 nets routed again, ended with ``layer/Metal5`` and
       ``layer/Via4`` open), and the wire comparison of ``make a1-route``
       against A0 with its self-test, which fails a moved held wire, a
       changed net that lost its Metal5 wiring and a tapped net whose
       Metal5 wire moved
   * - M4
     - 80 spare flops on ungated leaves cost about 8.6 uW each at idle,
       0.69 mW in all, and take the idle ratio from 9.83% to about 11.85%
       against 12%, more with 40 ungated branches across the die.
     - Costs margin
     - Spare flops take the clock net of the nearest gated flop, so they
       stop at idle, and a used flop keeps or takes its function's gated
       clock.
     - Idle-power measure of A0 (run 23: 11.05%; the spare flops add
       nothing at idle, while the ungated part of the tree grew by 17
       buffers) and of A1 (runs 25 and 26: 11.05%)
   * - P1
     - The plan's lever was leaves of 16 to 24 flops. The sign-off holds
       fanout to 8 on IHP, on clock nets too, so every such leaf fails the
       electrical check. A tree within the limit needs at least 880 leaf
       drivers, and its clock network reaches only about 5.1 mW, so the
       total lands at 22.4 to 22.7 mW against the goal of 22.5 mW, with
       none of the plan's reserve.
     - Blocks the goal
     - Leaves keep 8 flops at most and their drivers are sized for the
       load, ``inv_2`` for most. The saving comes from the leaf drivers,
       from inverters in place of buffers above them and from the part
       clocked every cycle. The estimate is built part by part from the
       base's power record, and the goal is 23.0 mW.
     - ``power`` and ``electrical`` sign-off checks of ``ssw_lp`` (run 31:
       22.645 mW, fanout within 8 on every net), its power record (run 31)
       and the base's (run 29)
   * - P2
     - The idle limit is 12% of the level's own full-load power, so a
       saving of about 2 mW at full load lowers the allowance from 3.59 to
       about 3.35 mW against the base's 3.17 mW idle. Moving a root gate
       to its unit adds always-clocked trunk, and the sample input's path
       back west to its gates alone costs 0.18 mW. For a unit whose gate is
       open 0 to 15% of the workload (tracker 1, loop, register file,
       record SRAMs) the move loses on both figures. The plan also said
       that 17 root gates stand at the trunk end, where 8 do.
     - Costs the idle margin
     - The 8 root gates stay at the trunk end. The part clocked every
       cycle is rebuilt for its 202 flops. The idle ratio is measured
       beside the sign-off power for every candidate tree.
     - Idle-power measure of ``ssw_lp`` and of each candidate tree (runs
       30 and 31: 8.88% for the level)
   * - P3
     - The plan held the flops' clock transition near the base's, for fear
       of their internal power. The flop's clock-pin energy is flat from 20
       to 330 ps (0.0215, 0.0208, 0.0209, 0.0215 pJ at 19, 97, 174 and
       329 ps), and the sign-off caps clock-pin slew at 150 ps at the
       typical corner, so the rule only forbade ``inv_2`` leaves, worth
       about 0.64 mW, and reserved 0.5 mW for a cost that cannot occur.
     - Costs margin
     - Clock-pin slew stays under the sign-off's 150 ps, and no reserve is
       kept for slower edges.
     - ``clocks`` sign-off check of ``ssw_lp`` (run 31), which failed a
       candidate with one wide ``inv_2`` leaf at 154.1 ps (run 30)

The budget check also found that the plan read the SRAM input hold at a
sharp clock edge (0.85 ns). It is 0.92 ns at a clock slew of 0.19 ns. One
delay cell a pin still covers it, and the plan gives the range.
