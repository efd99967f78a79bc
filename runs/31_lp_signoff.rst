Run 31: sign-off of the low-power level
=======================================

The final layout of ``ssw_lp`` is run 30's candidate c5: the base's placed
database with a clock tree of inverters, ``inv_2`` leaves sized for their
load, clock nets above the leaves on Metal4 and Metal5, and the repairs
behind it. Its whole sign-off ran with ``--record`` from the project's
checkout at commit 8a054a2, with the project's own checks, the power
record, the comparison of its SRAMs and grid with the base's, and its views
with the abstract compared::

   make LEVEL=ssw_lp SIGNOFF_JOBS=4 signoff-lp

It took 63 minutes, 44 of them in the sign-off command, beside the release
runs of the base and stepping B::

   SIGNOFF PASS ssw_lp: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote 19 figures to ``runs/signoff.csv``. ``frozen`` kept the
base's ports, pins, pin order and outline (4 of 4 items), and ``goals``
held the die to the base's 1,808.73 x 1,205.82 um and the power to 23.0 mW
(10 of 10 items). The layout is DEF 78f81f06 and GDS 084eebef; a clean
clone of 8a054a2 built the same files.

.. image:: ../doc/ssw_lp_routed.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.3)
     - ``ssw_lp``
   * - Power on the workload, typical corner
     - 24.302 mW
     - 22.645 mW
   * - Sequential, clock network, combinational
     - 15.454, 6.680, 2.128 mW
     - 15.343, 5.148, 2.115 mW
   * - Clock cells, leaf drivers
     - 1,595, 994
     - 1,607, 1,027
   * - Clock-pin slew, typical corner
     - 66.8 ps
     - 114.1 ps
   * - Setup, slow corner
     - +0.794 ns
     - +1.009 ns
   * - Hold, fast corner
     - +0.075 ns at 40 ps
     - +0.090 ns at 60 ps
   * - Worst transition, slow corner
     - 0.916 ns against 1.2 ns
     - 0.547 ns against 0.8 ns
   * - Port skew
     - 0.058 ns
     - 0.112 ns
   * - Clock skew and insertion with the SRAM clock pins
     - 0.142, 2.349 ns
     - 0.240, 2.223 ns
   * - Hold cells
     - 1.22% of cell area
     - 1.68%
   * - Idle over full load
     - 10.60% (3.174 of 29.949 mW)
     - 8.88% (2.488 of 28.009 mW)
   * - Static IR drop
     - 0.059%
     - 0.037%

Power by part of the clock network, from the level's power record:

.. list-table::
   :header-rows: 1

   * - Part
     - Base (mW)
     - ``ssw_lp`` (mW)
   * - Flop and SRAM clock pins
     - 1.545
     - 1.545
   * - Leaf wire
     - 0.845
     - 0.818
   * - Input pins of the leaf drivers
     - 0.818
     - 0.503
   * - Inside the leaf drivers
     - 0.728
     - 0.388
   * - Gated tree above the leaves
     - 1.793
     - 1.520
   * - Clocked every cycle
     - 0.951
     - 0.374

By master the tree holds 1,040 ``inv_2`` (2.736 mW), 310 ``inv_4``
(1.211 mW), 240 ``inv_8`` (1.106 mW) and the 17 clock gates. The idle
power fell more than the full-load power, because the part clocked every
cycle went from 99 cells of ``clk``, most of them buffers, to 68 inverters: the
clock network takes 0.795 mW at idle against the base's 1.477 mW.

Own checks
----------

Every check of the project's own passed: scan shift through 8 of 8
chains, the four-state reset check on the RTL and the netlist, 95.9% of
flops behind a clock gate, clock skew and insertion, hold cells, the
floorplan at the base's 53.58%, idle power, the floorplan check against
the base's die, 205 pins and 6 SRAMs (0 misses), the equivalence proof of
the final netlist against the RTL, the SRAM and grid comparison with the
base (6 SRAMs and 41,586 grid shapes, 40 items pass) and the comparison of
the abstracts (215 items pass)::

   idle_power: PASS: idle takes 8.88% of full-load power, limit 12.0%
   check_frozen_layout: 6 SRAMs and 41586 grid shapes of the base compared, 40 items pass, 0 misses, 3.4 s
   compare_lef: 1 macro compared, 215 items pass, 0 misses

The global route ended with no gcell edge over its capacity, and detailed
routing with no violation. The worst transition is 0.547 ns at a gate of
tracker 1, and no pin is over its Liberty limit.

What was not run or is partial
------------------------------

The ``rtl`` check rests 685 of its 22,126 compare points, in the trackers'
multipliers, on 20,000 random cycles, as it does for the grade and the
compact. The equivalence proofs of the final netlist (the sign-off's
``equiv`` and ``make equiv-gpl``) are full. The kit's extra DRC rules
(``signoff/ssw_lp_drc.toml``) did not run to their end here: the first run
was stopped when the machine ran short of memory, and the second was still
running when release 1.4 was written up and was then cut off. A third run
on the same GDS passed with 0 markers (run 34). Density was not checked.
