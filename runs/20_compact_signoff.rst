Run 20: sign-off of the compact derivative
==========================================

``make LEVEL=ssw_compact signoff-compact`` ran the whole sign-off of the
layout of run 19 with ``--record`` and eight jobs, every check of the
project's own, the path and transition records, and the compact's views.
It took 32 minutes, with the extra DRC rules running beside it::

   SIGNOFF PASS ssw_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=1.6683e+06 core_area_um2=1.6123e+06 cell_area_um2=1.0235e+06 wire_length_um=2.6336e+06
            power_mw=24.088 period_ns=7.2727 setup_slack_ns=0.88589 hold_slack_ns=0.097981 ... die_aspect=1.5

``lock`` passed (3 items), ``goals`` held the die to 1,668,335 um2 and an
aspect of 1.5 among 7 items, and ``gatesim`` ran the eleven bench runs on
the synthesized and the final netlist (22 of 22). The rows went into
``runs/signoff.csv``. The layout is DEF ``3a85cb80`` and GDS ``3d32fe36``.

Setup and hold by class
-----------------------

Worst slack by class from ``make records`` on each level's sign-off run,
the base from run 17 (the layouts of run 16) and the grade from run 15:

.. list-table::
   :header-rows: 1

   * - Class
     - Base, setup
     - Grade, setup
     - Compact, setup
     - Base, hold (40 ps)
     - Grade, hold (60 ps)
     - Compact, hold (60 ps)
   * - SRAM read into its register
     - +0.794
     - +0.599
     - +0.886
     - +1.780
     - +1.681
     - +1.761
   * - SRAM inputs
     - +4.304
     - +3.903
     - +3.908
     - +0.075
     - +0.094
     - +0.098
   * - Ports
     - +1.278
     - +1.100
     - +1.569
     - +0.140
     - +0.123
     - +0.113
   * - ``clk`` to ``pclk`` crossing
     - +1.086
     - +1.143
     - +1.188
     - no path
     - no path
     - no path
   * - Scan
     - +4.051
     - +3.079
     - +4.249
     - +0.125
     - +0.100
     - +0.112
   * - Reset
     - +1.919
     - +1.733
     - +2.117
     - +0.124
     - +0.105
     - +0.101
   * - Register to register
     - +1.089
     - +0.737
     - +1.039
     - +0.133
     - +0.131
     - +0.126

Setup is read in ``func`` at the slow corner and hold at the fast corner,
in ns. The worst paths of the compact::

   SRAM read             +0.886  setup   u_rec_ram2.u_macro/A_DOUT[16] -> u_rec_ram2.rdata[16]$_DFF_P_/D
   register to register  +1.039  setup   g_tracker[0].u_tracker.state[0]$_DFFE_PP0P_/Q -> g_tracker[0].u_tracker.acc[51]$_DFFE_PP_/D
   SRAM input            +0.098  hold    u_loop.tab_odd_wdata[13]$_DFFE_PP0P_/Q -> u_tab_ram_odd.u_macro/A_DIN[13]

The SRAM reads gain 0.09 ns over the base, because the read registers sit
closer to the SRAM pins in the denser placement. ``shift`` was worst on
the crossing bound (+1.188 ns) for setup and on a reset path (+0.101 ns) for
hold.

Transitions by net class
------------------------

``func`` at the slow corner, on the sign-off's netlist and parasitics
(``make records``):

.. list-table::
   :header-rows: 1

   * - Class
     - Base (limit 1.2)
     - Grade (limit 0.8)
     - Compact (limit 0.8)
   * - Reset and tie nets
     - 0.486
     - 0.396
     - 0.410
   * - SRAM inputs
     - 0.493
     - 0.343
     - 0.340
   * - High-fanout enables and selects
     - 0.728
     - 0.476
     - 0.520
   * - Clock
     - 0.159
     - 0.190
     - 0.185
   * - Ports and their first hop
     - 0.870
     - 0.621
     - 0.482
   * - Other
     - 0.916
     - 0.779
     - 0.599

No pin of the compact is over 0.8 ns or over its Liberty limit, and the
least margin to a Liberty limit is 0.255 ns, at ``u_rec_ram1``'s address.
The worst pin is a tracker net at 0.599 ns (``g_tracker[1].u_tracker``,
``nand4_1`` into ``o21ai_1``), 25% under the limit. The scan input hops,
which set the grade's worst pin at 0.779 ns, stay under 0.5 ns, since the
chains start at the flop nearest their pins and the slew repair follows
the hold repair.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through every chain
     - 8 of 8 chains shift
   * - Four-state reset check
     - 2 of 2 views clean
   * - Clock gating
     - 95.9% of flops behind a gate, at least 85%
   * - Clock tree with the SRAM clock pins
     - ``clk`` skew 0.132 ns, insertion 2.423 ns (6,957 sinks, 6 SRAMs);
       ``pclk`` skew 0.017 ns
   * - Hold buffers
     - 1,205 cells, 1.38% of cell area, under 8%
   * - Idle power
     - 9.83% of full load, at most 12%
   * - Utilization
     - 70.36% at the floorplan, target 70% +- 0.5; 81.90% at the end
   * - Floorplan check
     - 0 misses: die height 1,054.62 um, die area under 1,670,000 um2,
       SRAM rows and orientation, halos and channel blockages, pin sides
       and layers, 8 chains complete, each chain's ends nearest its pins
   * - Equivalence of the final netlist with the RTL
     - EQUIVALENT, 1,037 of 1,037 compare points, 25 s
   * - Views
     - GDS, LEF, Liberty and SPEF at the slow, typical and fast corners,
       netlist, and SDC of ``func`` and ``shift`` in
       ``build/ssw_compact/views``

Power and drop
--------------

The workload takes 24.1 mW at the typical corner, against 24.3 mW for the
base: the same function and clock, with 17% less routed wire (2.63 m
against 3.18 m). The static drop is 0.12% on each rail with ideal supplies
at the 14 ``VDD`` and 15 ``VSS`` TopMetal1 pin shapes, against the plan's
estimate of under 0.16% with the straps at 151.2 um.

Extra DRC rules
---------------

The kit's DRC deck with its extra rules ran once on the same GDS
(``3d32fe36``), with ``signoff run signoff/ssw_compact_drc.toml --only drc
-j 4``. It ran 862 rules in 2,441 s and found no marker::

   PASS  drc          3 of 3 items passed, 2441 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Density rules were not run.
