Run 19: the compact's hot spots, judged at global route
=======================================================

Run 18 left one Metal2 edge over its adjusted capacity at the trunk end and
its tightest area in the pocket of the west strip beside ``u_rec_ram2``.
Each remedy below went through the flow from the floorplan to global route
in a folder of its own, with its setting given on make's command line, and
was judged there. Only the first was taken into the level file.

.. list-table::
   :header-rows: 1

   * - Remedy
     - Cause it acts on
     - Overflow at the end
     - Tightest area
     - Setup at global route (ns)
     - Taken
   * - none (run 18)
     -
     - 1 track on 1 edge
     - 107%, the pocket, 0.1% of the die over 100%
     - +0.831
     -
   * - trunk end at 50%: a partial blockage of 60 x 60 um at the die's
       centre, 1,800 um2 of rows
     - root clock gates, clock roots and gate enables meet there
     - none
     - 110%, ``u_regs`` at (504.0, 432.0) um, 0.2% over 100%
     - +0.818
     - yes
   * - trunk end, and the pocket at 60%: (9.60, 11.34) to (257.08, 135.12) um,
       9,200 um2 of rows
     - the pocket's wires leave past one SRAM corner
     - 7 to 8 tracks on 7 edges
     - 107%, ``u_regs`` at (504.0, 446.4) um, 0.3% over 100%
     - +0.703
     - no
   * - trunk end, and one site of padding each side of ``a221oi_1`` and
       ``a22oi_1``, 9,480 cells, 34,400 um2
     - high pin density of the mux cells under the hot spots
     - 2 to 3 tracks on 2 edges
     - 105%, the pocket, 0.1% over 100%
     - +0.985
     - no
   * - routability-driven placement at 0.9
     - cells swollen where the placer's own routes are crowded
     - 1 track on 1 edge
     - the same placement as run 18
     -
     - no

The blockage at the trunk end removed the last overflow. The placer took
the pocket's blockage far harder than its 60% suggests: about 130 cells
stayed in the pocket of some 1,400, the correlator moved north into the
band, and the overflow rose to seven edges. The padding added 8% to the
Metal2 demand and left two edges over. The placer's routability
mode left the placement as it was, because its own estimate of the worst
1% of the routes (1.02 of its target) never called for it.

Global route of the taken layout
--------------------------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          121667         48210           39.62%             0 /  0 /  0
   Metal3          211342        100359           47.49%             0 /  0 /  0
   Metal4          294611        110176           37.40%             0 /  0 /  0
   Metal5          385896         97966           25.39%             0 /  0 /  0
   [INFO GRT-9038] Overflow of the first routes: 2663 tracks on 1747 gcell edges, 170 edges short of tracks.
   [INFO GRT-9011] Tightest area (504.0, 432.0) (532.8, 460.8) um: 110% of what detailed routing can fill; 0.2% of the die is above 100%.

The tightest area now lies over the register file's read multiplexer: 54
cells of ``u_regs``, mostly ``a22oi_1``, ``nand4_1`` and ``nand2_1``, in
a window of 29 x 29 um. The pocket beside ``u_rec_ram2`` comes next at
97 to 99% on Metal4 in the congestion map. No gcell edge ended over its
adjusted capacity.

.. image:: 19_congestion.png

.. image:: 19_density.png

Cells filled 80% of the free rows after the repairs (the density map's
overall figure, 82.2% in the legalizer's count, which leaves out the soft
channel blockages), against the plan's estimate of about 80%.

Worst paths at detailed placement, ideal clocks::

   start                          end                            paths   worst_ns
   u_tab_ram_even                 u_loop                             6      0.526
   u_regs                         u_sync_detect                      7      0.613
   u_demod                        u_demod                            2      0.637
   g_tracker[1].u_tracker         g_tracker[1].u_tracker             2      0.709

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - Clock tree
     - +0.717
     - +0.213
     - +0.064
   * - Global route
     - +0.818
     - +0.259
     - +0.100
   * - Final layout, extracted
     - +0.834
     - +0.246
     - +0.087

The slew repair after the hold repair found 10 slew and 31 fanout
violations and added 32 buffers. Detailed routing then ended with 0
violations in 8 s. The layout is DEF ``3a85cb80``, GDS ``3d32fe36`` (first
eight digits of sha256), the compact's sign-off layout (run 20).
