Run 7: whole sign-off of the base revision
==========================================

The whole sign-off ran on the layout built from commit 495cc7a (RTL as of
21ec334, after the idle-power fix of run 5), with ``--record``, in 21
minutes on eight cores. The kit's extra DRC rules were left out, as a
release run leaves them out at this size; they passed on the first routed
layout in run 6. The verdict was SIGNOFF PASS.

Lines from the report (``build/signoff/ssw_final``)::

   PASS  bench        15 of 15 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  electrical   19 of 19 items passed, 432 s
   PASS  slack        39 of 39 items passed, 440 s
   PASS  power        4 of 4 items passed, 759 s
   PASS  lvs          10 of 10 items passed, 930 s
   PASS  gatesim      22 of 22 items passed, 1013 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 1076 s
   PASS  rtl          7 of 7 items passed, 1082 s
   PASS  routing      6 of 6 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1261 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.794
     - +2.130
     - +2.630
     - +0.230
     - +0.142
     - +0.075
   * - shift
     - +1.086
     - +3.537
     - +4.836
     - +0.352
     - +0.209
     - +0.124

Other figures of the run: 70,077 placed cells, 1,028,600 um2 of cells,
62.6% utilization, 3.18 m of wire, no router or DRC violation, clock
latency 2.098 ns and skew 0.110 ns at the slow corner, port skew 0.058 ns,
clock slew 67 ps at typical, 24.3 mW on the workload at the typical corner,
and 0.059% static IR drop. Coverage reached 98.8% of lines and 97.6% of
branches, and the mutants 90% over all modules and 95% in control logic.

The project's own checks on the same layout (DEF sha256 9725e3d0...) all
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - clk skew, every sink with the SRAM clock pins, slow corner
     - 0.142 ns
     - 0.6 ns
   * - clk insertion, slow corner
     - 2.207 to 2.349 ns
     - 2.7 ns
   * - Flops behind clock gates
     - 95.9%
     - 85%
   * - Hold cells
     - 1.22% of cell area (12,532 um2)
     - 8%
   * - Utilization at floorplan
     - 53.58%
     - 54% +- 1
   * - Idle power over full load
     - 10.60% (3.17 of 29.95 mW)
     - 12%
   * - Scan shift
     - 8 of 8 chains (992 or 993 flops on clk, 83 on pclk)
     - every chain
   * - Four-state reset check, RTL and final netlist
     - no output unknown
     - none

The project's skew measure adds the 5% derate and 1.12 times the nominal
wire capacitance, so it reads higher than the sign-off command's figure.
