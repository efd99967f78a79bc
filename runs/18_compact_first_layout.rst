Run 18: first layout of the compact derivative
==============================================

The compact ``ssw_compact`` was built with ``make LEVEL=ssw_compact gds``
on eight threads, about 80 s from synthesis to GDS. Its level file set the
die height, the correlated margins, TopMetal1 straps at 151.2 um, a
placement target density of 0.9 without padding, chains ordered by their
pins and a slew repair after the hold repair at global route. Everything
else was the base's flow. The layout was judged at placement and global
route, then routed and given a whole sign-off run without ``--record``.

Floorplan
---------

::

   floorplan: cells 837496 um2 + SRAMs 296931 um2
   floorplan: core 1562.40 x 1031.94 um (273 rows), die 1581.93 x 1054.62 um
   floorplan: die aspect 1.5000, utilization 70.36%
   macros: u_rec_ram0.u_macro           R0    262.080   924.500
   macros: u_rec_ram2.u_macro           MX    262.080    11.340
   pdn: strap share of Metal5 9.0%, of TopMetal1 5.3%

The SRAM columns start at x = 262.08, 708.72 and 1,155.36 um, so the west
strip is 252.5 um wide inside the core and the band between the rows is
794 um high, as planned. The placer found 1.284 mm2 of free rows (the plan
estimated 1.29 mm2) and 0.934 mm2 of cells, 72.7%. Timing-driven placement
sized and buffered them to 0.983 mm2, 76.5%.

TopMetal1 pitch
---------------

The plan's first lever was judged at global route with the same netlist
and settings, once at the base's 75.6 um pitch
(``PDN_TOP_PITCH=75.6`` on make's command line, in a folder of its own) and
once at 151.2 um:

.. list-table::
   :header-rows: 1

   * - TopMetal1 pitch
     - Metal2 tracks
     - Metal4 tracks
     - Overflow of the first routes
     - Overflow at the end
   * - 75.6 um
     - 113,633
     - 277,413
     - 3,999 tracks on 2,546 edges
     - 3 tracks on 2 to 3 edges
   * - 151.2 um
     - 121,667 (+7.1%)
     - 294,611 (+6.2%)
     - 2,438 tracks on 1,566 edges
     - 1 track on 1 edge

The coarser pitch gave back about 7% of the vertical tracks, a little more
than the plan's 5.6%, and the first routes overflowed on 38% fewer edges.
The level keeps 151.2 um.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          121667         48035           39.48%             0 /  1 /  1
   Metal3          211342        100407           47.51%             0 /  0 /  0
   Metal4          294611        108945           36.98%             0 /  0 /  0
   Metal5          385896         96412           24.98%             0 /  0 /  0
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (201.6, 100.8) (230.4, 129.6) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.

Usage was 39, 48, 37 and 25% on Metal2 to Metal5, against the base's 45,
43, 34 and 24% (run 4) and the plan's estimate of about 63, 60, 48 and 34%.
The plan scaled the base's demand by the smaller area, but the smaller die
also shortens the wires. The global routes took 3.75 m against the base's
4.41 m, and the routed wire 2.61 m against 3.18 m.

Two places stood out:

- The one edge over its adjusted capacity was on Metal2 at (792.0, 496.8)
  um, the trunk end in the die's centre. The clock stage puts the eight root
  clock gates there, with the roots of the ``clk`` tree, and the gate
  enables run to it from every unit. The report names two clock nets and
  nets of ``u_loop`` and ``u_regs`` on that edge. The cells round it are
  ``u_loop`` (35), ``u_record_writer`` (29) and ``u_regs`` (13), packed at
  the target density.
- The tightest area lies in the pocket of the west strip south of the band,
  between the core's west edge and ``u_rec_ram2``. That pocket holds 1,141
  cells of ``u_sync_detect`` (the correlator's adders and phase selection,
  ``a22oi``, ``xnor2`` and ``nor2`` first) and 101 port buffers. Its wires
  can leave only to the north, past the SRAM's corner at (257, 135) um, and
  the tightest window sits at that corner.

The congestion map and the placement density at global route, made by
``scripts/route_map.py`` from the router's guides:

.. image:: 18_congestion.png

.. image:: 18_density.png

The map counts, for each gcell edge, the nets that cross it over the
tracks left after the router's layer adjustments. It reads the north SRAM
row's pin edges at up to 120% on Metal2, where each BIST input has a tie
cell one gcell away, but the router reports no overflow there, and its
capacity model leaves out the TopMetal1 via stacks. Its worst windows
otherwise agree with the router's: the pocket at (201.6, 100.8) um and the
correlator at (367, 302) um. The density picture shows the cells packed at
0.9 with the whitespace in clumps, not spread.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - Detailed placement, ideal clocks
     - +0.394, ``u_tab_ram_even`` into ``u_loop``
     - not timed
     - not timed
   * - Clock tree
     - +0.901
     - +0.255
     - +0.077
   * - Global route
     - +0.831
     - +0.254
     - +0.097
   * - Final layout, extracted
     - +0.861
     - +0.202
     - +0.075

Hold at global route is read at 60 ps of uncertainty and transitions
against 0.8 ns, the level's own constraints.

Slew after hold repair
----------------------

The grade's worst transition came from a hold repair at global route that
turned a slew buffer into a delay cell, with no slew repair after it
(run 15). A trial there of one more design repair buffered 373 nets as
over their fanout limit, though the timer showed none over it. The cause
was found on the grade's global-route database:

- With the global routes estimated, design repair counts a net as over its
  fanout limit once its loads come within one of the limit. Every net of
  seven or eight loads breaks the Liberty limit of eight by its count. The
  timer's check of the same nets shows them met (``_2660_/Y``, limit 8,
  fanout 8, slack 0).
- With the design's fanout limit set to 5 and then 4, the buffered nets
  began at 4 and 3 loads.
- With placement estimates on the same database, the same repair buffered
  one net. With global-route estimates it buffered 1,351 (1,685 with
  ``scan_en`` freed), all on nets of seven or eight loads, most of them
  branches of the ``scan_en`` tree.

The compact's global-route stage therefore repairs slew after the hold
repair with placement estimates. On this layout it found 7 slew
violations and 28 fanout violations and added 28 buffers. The released
levels do not run it.

Scan chains
-----------

The chains run from the flop nearest ``scan_in`` out and back to the flop
nearest ``scan_out``, in seven wedges round the scan pins for ``clk`` and
one for ``pclk``. The longest hops from a pin to its chain were those of
chain 6, whose wedge lies beyond the south SRAM row (537 um in, 489 um
out). Every other hop was 281 um or less, against 1,250 um for chain 5 of
the grade.

Routing and sign-off
--------------------

Detailed routing ended with 0 violations in 9 s. A whole sign-off run
without ``--record`` (``build/signoff/ssw_compact_try1``) passed 29
checks. ``record`` failed, since ``runs/signoff.csv`` had no row for the
level yet::

   SIGNOFF FAIL ssw_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.96999 hold_slack_ns=0.084987 ... power_mw=23.502 ...

Setup was +0.970 ns on an SRAM read and hold +0.085 ns on an SRAM input.
The static drop was 0.11% on VDD and 0.055% on VSS.

The layout met every limit, but global routing had ended with one edge over
its adjusted capacity, so the next run worked on that cause before
routing again.
