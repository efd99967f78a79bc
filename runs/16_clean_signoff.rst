Run 16: all three levels from a clean checkout
==============================================

A fresh clone of commit 5bc52b2, beside the project so that the sign-off's
``lock`` compared the locked limits with their source, ran ``make signoff``
with an empty ``build/``. It rebuilt the base from synthesis to GDS,
stepping B from the base's final database and the grade from synthesis to
GDS, ran the whole sign-off of each level with ``--record`` and eight jobs,
every check of the project's own, the path and transition records, the
grade's SRAM and grid comparison with the base, and the views of the base
and the grade with their abstracts compared. It took 119 minutes, with the
release runs of run 17 sharing the machine for part of it, and ended with
exit 0::

   SIGNOFF PASS ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_stepb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_156: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff exit 0 after 7121 s

``lock`` passed in each (3, 2 and 3 items). Each level's netlist simulation
check ran the eleven bench runs on its synthesized and final netlists::

   PASS  gatesim      22 of 22 items passed       (each of the three levels)

Every layout came out byte for byte as before, so the flow that takes the
level from variables rebuilds the released base and stepping B exactly:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - GDS
     - As
   * - ``ssw``
     - 9725e3d0
     - 865901ef
     - runs 7, 11 and 13
   * - ``ssw_stepb``
     - ee2b8704
     - fe678c80
     - runs 9, 11 and 13
   * - ``ssw_156``
     - ec11446d
     - bd79e116
     - run 15

``record`` wrote each level's figures again, and ``runs/signoff.csv`` of
the clone came out unchanged.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssw``
     - ``ssw_stepb``
     - ``ssw_156``
   * - Core clock (ns)
     - 7.2727
     - 7.2727
     - 6.4
   * - Setup, worst of every mode and corner (ns)
     - +0.794
     - +0.793
     - +0.599
   * - Hold, worst of every mode and corner (ns)
     - +0.075 at 40 ps
     - +0.071 at 60 ps
     - +0.094 at 60 ps
   * - Placed cells
     - 70,077
     - 70,498
     - 70,577
   * - Cell area (um2)
     - 1,028,600
     - 1,031,710
     - 1,033,811
   * - Wire length (m)
     - 3.177
     - 3.180
     - 3.112
   * - Power on the workload, typical (mW)
     - 24.30
     - 24.31
     - 26.80

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``ssw``
     - ``ssw_stepb``
     - ``ssw_156``
   * - Scan shift
     - 8 of 8 chains
     - 8 of 8 chains
     - 8 of 8 chains
   * - Four-state reset
     - 2 of 2 views clean
     - 2 of 2 views clean
     - 2 of 2 views clean
   * - Clock-gated flops
     - 95.9%
     - 95.9%
     - 95.9%
   * - Clock skew and insertion, with the SRAM pins (ns)
     - 0.142, 2.349
     - 0.142, 2.349
     - 0.283, 2.271
   * - Hold buffers
     - 1.22%
     - 1.51%
     - 1.34%
   * - Utilization at the floorplan
     - 53.58%, target 54%
     - 53.58%
     - 53.67%, at most 60%
   * - Idle over full-load power
     - 10.60%
     - 10.60%
     - 10.22%
   * - Floorplan and chain check
     - 0 misses
     - 0 misses
     - 0 misses, against the base's die, 205 pins and 6 SRAMs
   * - Equivalence of the final netlist with the RTL
     - proved
     - proved
     - proved
   * - SRAMs and supply grid against the base
     -
     - 6 SRAMs, 41,586 shapes, 40 items pass
     - 6 SRAMs, 41,586 shapes, 40 items pass
   * - Abstract against the base's
     -
     - (``make views-all``, not part of this run)
     - 215 items pass, 0 misses

The grade's skew is the largest, by design, because its SRAM clock pins
are clocked about 0.28 ns ahead of their read registers (run 14).
