Run 27: all five levels from a clean checkout
=============================================

A fresh clone of commit db937ca, beside the project so that the sign-off's
``lock`` compared the locked limits with their source, started ``make
signoff`` with an empty ``build/`` and an empty HOME. That target runs five
level targets in turn: ``signoff-base``, ``signoff-stepb``,
``signoff-grade`` (``LEVEL=ssw_156``), ``signoff-compact`` and
``signoff-a1`` (both ``LEVEL=ssw_compact``). It built the base from
synthesis to GDS and stepping B from the base's final database, and ran
the first two. To finish within the working session, the top make was
stopped while stepping B's target ran; that target ran on to its end, and
the other three ran in the same clone in two chains, ``signoff-compact``
then ``signoff-a1`` beside stepping B, and ``signoff-grade`` once stepping B
had ended::

   make signoff                                   (base, then stepping B)
   make LEVEL=ssw_compact signoff-compact; make LEVEL=ssw_compact signoff-a1
   make LEVEL=ssw_156 signoff-grade

Each level target built its level from synthesis, or from the database it
starts from, ran the whole sign-off with ``--record`` and eight jobs, every
check of the project's own, the path and transition records, and, as the
level has them, the SRAM, grid and abstract comparisons with the base,
the ECO report and the views. It took 2 hours 53 minutes from the clone to
the last target's end, beside the release runs of run 28, and no target
reported an error::

   SIGNOFF PASS ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_stepb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_156: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_compact_a1: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` passed in each (3, 2, 3, 3 and 3 items).

Layouts
-------

Every layout came out byte for byte as signed off before:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - GDS
     - As
   * - ``ssw``
     - 9725e3d0
     - 865901ef
     - runs 7, 11, 16 and 21
   * - ``ssw_stepb``
     - ee2b8704
     - fe678c80
     - runs 11, 16 and 21
   * - ``ssw_156``
     - ec11446d
     - bd79e116
     - runs 15, 16 and 21
   * - ``ssw_compact`` (A0)
     - 93be0bd2
     - bea6b5a6
     - run 23
   * - ``ssw_compact_a1``
     - b757bca1
     - 37ec1002
     - run 26

The sign-off's figures are therefore those of the earlier runs: setup
+0.794, +0.793, +0.599, +0.767 and +0.011 ns, hold +0.075, +0.071, +0.094,
+0.053 and +0.053 ns, power 24.3, 24.3, 26.8, 24.1 and 24.1 mW.

The project's own checks
------------------------

Every check of the project's own passed on each level's final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ssw``
     - ``ssw_stepb``
     - ``ssw_156``
     - A0
     - A1
   * - Scan shift
     - 8 of 8 chains
     - 8 of 8
     - 8 of 8
     - 8 of 8
     - 8 of 8
   * - Four-state reset
     - 2 of 2 views clean
     - 2 of 2
     - 2 of 2
     - 2 of 2
     - 2 of 2, on the A1 RTL and netlist
   * - Clock-gated flops
     - 95.9%
     - 95.9%
     - 95.9%
     - 95.9%
     - 95.9%
   * - ``clk`` skew and insertion
     - 0.142, 2.349 ns
     - 0.142, 2.349 ns
     - 0.283, 2.271 ns
     - 0.194, 2.239 ns
     - 0.196, 2.241 ns
   * - Hold buffers
     - 1.22%
     - 1.51%
     - 1.34%
     - 1.29%
     - 1.29%
   * - Idle power
     - 10.60%
     - 10.60%
     - 10.22%
     - 11.05%
     - 11.05%
   * - Utilization at the floorplan
     - 53.58%
     - 53.58%
     - 53.67%, at most 60%
     - 70.36%, 70% +- 0.5
     - A0's
   * - Floorplan check
     - 0 misses
     - 0 misses
     - 0 misses, against the base
     - 0 misses, with 950 spares unused
     - 0 misses, with 58 spares used
   * - Equivalence of the final netlist
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT, against the A1 RTL

Stepping B's and the grade's SRAMs and grid matched the base's (6 SRAMs,
41,586 shapes, 40 items each), stepping B's ECO report found 0.66% of the
base's instances touched, the grade's abstract matched the base's and A1's
matched A0's (215 items each). The views of the base, the grade, A0 and A1
were written.
