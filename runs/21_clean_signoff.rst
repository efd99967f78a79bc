Run 21: all four levels from a clean checkout
=============================================

A fresh clone of commit 15a433c, beside the project so that the sign-off's
``lock`` compared the locked limits with their source, ran ``make signoff``
with an empty ``build/``. It rebuilt the base from synthesis to GDS,
stepping B from the base's final database, the grade and the compact from
synthesis to GDS, ran the whole sign-off of each level with ``--record``
and eight jobs, every check of the project's own, the path and transition
records, the grade's SRAM, grid and abstract comparisons with the base, and
the views of the base, the grade and the compact. It took 184
minutes, with the release runs of run 22 sharing the machine for most of
it, and make reported no error::

   SIGNOFF PASS ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_stepb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_156: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passed in each (3, 2, 3 and 3 items), and each level's netlist
simulation check ran the eleven bench runs on its synthesized and final
netlists (22 of 22 each).

Released layouts
----------------

The flow gained the level defaults, the compact's settings, the chain order
by pins, the late slew repair, the partial blockages, the routing guides
and the removal of an earlier congestion report, each switched off or
without effect at the released levels. Every released layout came out
byte for byte as released, here and in a rebuild of the three levels in
the project's checkout after the first of these changes:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - GDS
     - As
   * - ``ssw``
     - 9725e3d0
     - 865901ef
     - runs 7, 11, 13 and 16
   * - ``ssw_stepb``
     - ee2b8704
     - fe678c80
     - runs 11, 13 and 16
   * - ``ssw_156``
     - ec11446d
     - bd79e116
     - runs 15 and 16
   * - ``ssw_compact``
     - 3a85cb80
     - 3d32fe36
     - runs 19 and 20

Before the flow was changed, ``signoff run --only lock`` passed for the
three released levels with the compact's locked limits copied in (3, 2 and
3 items).

The project's own checks
------------------------

Every check of the project's own passed on each level's final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ssw``
     - ``ssw_stepb``
     - ``ssw_156``
     - ``ssw_compact``
   * - Scan shift
     - 8 of 8 chains
     - 8 of 8
     - 8 of 8
     - 8 of 8
   * - Four-state reset
     - 2 of 2 views clean
     - 2 of 2
     - 2 of 2
     - 2 of 2
   * - Clock-gated flops
     - 95.9%
     - 95.9%
     - 95.9%
     - 95.9%
   * - ``clk`` skew and insertion
     - 0.142, 2.349 ns
     - 0.142, 2.349 ns
     - 0.283, 2.271 ns
     - 0.132, 2.423 ns
   * - Hold buffers
     - 1.22%
     - 1.51%
     - 1.34%
     - 1.38%
   * - Idle power
     - 10.60%
     - 10.60%
     - 10.22%
     - 9.83%
   * - Utilization at the floorplan
     - 53.58%
     - 53.58%
     - 53.67%, at most 60%
     - 70.36%, 70% +- 0.5
   * - Floorplan check
     - 0 misses
     - 0 misses
     - 0 misses, against the base
     - 0 misses, its own die, target and chain ends
   * - Equivalence of the final netlist
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT

Stepping B's and the grade's SRAMs and grid matched the base's (6 SRAMs,
41,586 shapes, 40 items each), and the grade's abstract matched the base's
(215 items). The compact's views were written to
``build/ssw_compact/views``: GDS, LEF, netlist, Liberty and SPEF at the
slow, typical and fast corners, and SDC of ``func`` and ``shift``.

The compact's figures equal run 20's, its layout being the same: setup
+0.886 ns, hold +0.098 ns, worst transition 0.599 ns, 24.1 mW, port skew
0.044 ns.
