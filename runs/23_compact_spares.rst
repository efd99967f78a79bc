Run 23: revision A0 of the compact, with spare cells
====================================================

Revision A0 is the compact laid out afresh with 38 spare-cell clusters,
fixed in the SRAM stage before global placement (plan, "Revision A1 of the
compact"). ``make LEVEL=ssw_compact signoff-compact`` ran the whole sign-off
with ``--record`` and eight jobs, every check of the project's own, the
records and the views. It took about 45 minutes::

   SIGNOFF PASS ssw_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=1.03186e+06 power_mw=24.0935 setup_slack_ns=0.766677 hold_slack_ns=0.052788
            wire_length_um=2.63651e+06 ...

The layout is DEF ``93be0bd2`` and GDS ``bea6b5a6``. The kit's DRC deck with the extra rules
(862 rules) found 0 markers on its GDS in 2,542 s. The base, stepping B and the grade rebuilt
byte for byte after the flow change (DEF and GDS ``9725e3d0``/``865901ef``,
``ee2b8704``/``fe678c80``, ``ec11446d``/``bd79e116``).

.. image:: 23_spare_grid.png
   :width: 640

Spare grid
----------

The first grid, 8 by 5 clusters on a plain grid, left the pockets of the
west strip beside the SRAM rows 214.9 um from the nearest cluster, since
the grid points on the SRAMs moved down to the band. A staggered grid of
five rows of 8 and 7 clusters covers the rows with fewer clusters, because
a diamond lattice suits Manhattan distance. The floorplan check read, on
the placed and on the final layout::

   pass  spare count: 950 cells, 38 times a mix of 25
   pass  spare mix: 38 clusters hold the mix exactly
   pass  spare placement: 950 cells FIXED
   pass  spare distance: worst 177.5 um at (9.60, 238.14), nearest c00 centred at (26.40, 77.49), over 38 placed clusters, at most 200 um
   pass  spare tie nets: 228 nets, each from a tie cell of its own cluster
   pass  tie loads: 3339 tie cells, 228 of them spare, at most 8 loads (spare_c00_tielo_0), limit 8
   pass  spare flop scan: 76 spare flops, each on a whole chain with SCE from scan_en
   pass  spare use: no spare used

The first layout, with the 40 clusters of the plain grid, showed that every
spare survives once it is don't-touch: all 1,000 spare cells came through
the flow's removal of unloaded buffers and tie cells, buffer removal, the
tie fanout repair and every repair to the final layout, as the 950 of this
layout did.

Chain ends
----------

On the first final layout the floorplan check failed chain 7's ends:
``u_apb_bridge.hold_write`` lay 180.92 um from ``scan_in[7]`` against the
first flop's 186.73 um. The ends are chosen at global placement, and the
clock tree's legalization had moved that flop 7.2 um west. The flow now
takes each pin-ordered chain's ends again after detailed placement, and
locks every chain flop within 20 um of an end's distance to its pin (44
flops). Three chains changed their ends, with four links each, and the
check passed on the placed and the final layout.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 20)
     - A0 (this run)
   * - Setup, slow corner
     - +0.886 ns
     - +0.767 ns (SRAM read into its register)
   * - Hold at 60 ps, fast corner
     - +0.098 ns
     - +0.053 ns (``u_tab_ram_even`` A_DIN[26]; the next is +0.099)
   * - Worst transition
     - 0.599 ns
     - 0.597 ns (``scan_en`` branch)
   * - Static drop
     - 0.12%
     - 0.146%
   * - Power, workload
     - 24.1 mW
     - 24.09 mW
   * - Cells after repair
     - 1,023,540 um2, 81.9%
     - 1,031,858 um2, 82.4%, with 13,031 um2 of spares (1.26%)
   * - Clock skew and insertion (own measure)
     - 0.132, 2.423 ns
     - 0.194, 2.239 ns
   * - Hold buffers
     - 1.38%
     - 1.29%
   * - Idle over full load
     - 9.83%
     - 11.05%

The idle ratio rose by 1.2 points, to 11.05% against the 12% limit. Both
layouts were measured with the same bench window (release 1.2's DEF again,
for this comparison). Full load is the same, 29.63 and 29.64 mW. At idle
the sequential cells take 1.450 and 1.447 mW, so the 76 spare flops, each
on a gated leaf, add nothing. The clock buffers take 1.226 and 1.596 mW:
the part of the ``clk`` tree ahead of the clock gates, which runs at idle,
has 54 buffers above its leaves against 37, and 110 toggling nets against
88. The tree builder balances the gated branches, which the spare flops
joined, against that part, so the extra buffers are a cost of the spares
that the plan's estimate left out.

Own checks
----------

Scan shift 8 of 8 chains (7,107 flops, 76 of them spare), four-state reset
clean, clock gating 95.9%, hold buffers 1.29%, utilization 70.36% at the
floorplan with the spare area beside it, idle 11.05%, clock skew 0.194 ns
and insertion 2.239 ns, floorplan check with every spare-cell item, and the
equivalence proof of the final netlist against the RTL all passed.
