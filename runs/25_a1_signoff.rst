Run 25: sign-off of revision A1
===============================

``make LEVEL=ssw_compact signoff-a1`` ran the whole sign-off of the A1
layout of run 24 with ``--record`` and eight jobs, every check of the
project's own, the records and the views, on the layout of commit ed0f2a3
(DEF ``bc5643cd``, GDS ``ef82e863``). The sign-off took 30 minutes::

   OPEN  frozen       8 of 10 items passed
           fail layer/Metal5: 14 changes: _1716_ (Via4_YX gone from 1027.68 677.46), net6037 (Via4_YX gone from 1043.52 623.7), ... [open: ...]
           fail layer/Via4: 14 changes: ... [open: ...]
   SIGNOFF OPEN ssw_compact_a1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.079296 hold_slack_ns=0.052787 power_mw=24.099 ...

Every check but ``frozen`` passed. ``frozen`` kept A0's base layers (every
cell and fill cell in its place with its master), pins, pin order, outline,
TopVia1, TopMetal1, TopVia2 and TopMetal2, and found the 14 nets that give
up their Metal5 and Via4 shapes, which ``signoff/pending`` lists (run 24).
``equiv`` proved the final netlist equal to the resynthesized A1 RTL,
register by register (7,042 of 7,042 next states). ``rtl`` proved 6,359 of
7,042 next states against the A1 RTL and covered the rest, in the trackers'
multipliers, with 64 random runs of 20,000 cycles, as for A0 (6,361 of
7,040). ``gatesim`` ran the twelve runs of A1's bench on both netlists
(24 of 24), and ``bench``, ``coverage`` and ``mutants`` passed on the A1
RTL: 99.1% of lines, 97.9% of branches, 28 of 30 mutants over all modules
and 19 of 20 in control logic. The rows went into ``runs/signoff.csv``.
The kit's DRC deck with the extra rules (``signoff/ssw_compact_a1_drc.toml``,
862 rules) found 0 markers on A1's GDS in 2,981 s, as it did on A0's in
2,542 s (run 23).

Figures against A0
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run 23)
     - A1
   * - Setup, slow corner
     - +0.767 ns
     - +0.079 ns
   * - Hold at 60 ps, fast corner
     - +0.053 ns
     - +0.053 ns
   * - Worst transition
     - 0.597 ns
     - 0.770 ns (``spare_c18_xor2_1_0/A``)
   * - Port skew
     - 0.052 ns
     - 0.054 ns
   * - Static drop
     - 0.146%
     - 0.146%
   * - Power, workload
     - 24.09 mW
     - 24.10 mW
   * - Wire
     - 2.637 m
     - 2.651 m

The setup figure moved on the read of the register file, a crossing from
the bridge's ``pclk`` registers under the 7.2 ns bound, which the splices
at ``resp_rdata`` lengthen. Worst setup by class from ``make records``::

   == func setup, slow_1p08V_125C, worst +0.079 ns
     SRAM read                    192      +0.767
     port                         222      +1.664
     clock crossing               568      +0.079
     register to register        6719      +0.606

Hold stayed at A0's worst end, an input of ``u_tab_ram_even`` (+0.053 ns),
since the change adds no short path there.

Own checks
----------

Scan shift 8 of 8 chains (7,107 flops, the two used spare flops among
them), four-state reset clean on the A1 RTL and the A1 netlist, clock gating
95.9%, clock skew 0.196 ns and insertion 2.241 ns, hold buffers 1.29%,
idle 11.05% (A0's), utilization 70.36% at A0's floorplan, the floorplan
check with every spare-cell item, and the proof of the final netlist
against the A1 RTL (``make equiv-a1-final``, EQUIVALENT) all passed. The
views were written, and A1's abstract matched A0's::

   compare_lef: 1 macro compared, 215 items pass, 0 misses

Spare cells used and left, from the floorplan check
(``--spare-usage``):

.. list-table::
   :header-rows: 1

   * - Master
     - Used
     - Left
   * - ``sdfrbpq_1``
     - 2
     - 74
   * - ``mux2_1``
     - 8
     - 68
   * - ``nand3_1``, ``nor3_1``
     - 7, 7
     - 31, 31
   * - ``buf_4``, ``buf_2``
     - 9, 5
     - 29, 33
   * - ``nand2_1``, ``nor2_1``
     - 6, 1
     - 70, 75
   * - ``xor2_1``, ``a22oi_1``, ``a21oi_1``, ``o21ai_1``
     - 2 each
     - 36 each
   * - ``inv_4``, ``inv_1``
     - 3, 2
     - 35, 36
   * - ``antennanp``
     - 0
     - 38
   * - In all
     - 58
     - 664

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Left
   * - c17, c27
     - 10, 11
     - 9, 8
   * - c11, c18
     - 8, 8
     - 11, 11
   * - c19, c20, c28
     - 5 each
     - 14 each
   * - c26
     - 3
     - 16
   * - c01, c09, c10
     - 1 each
     - 18 each
   * - the other 27 clusters
     - 0
     - 513
