Run 11: both revisions from a clean checkout
============================================

A fresh clone of commit a30d5ca, with an empty ``build/``, ran ``make
signoff``. It rebuilt the base from synthesis to GDS and stepping B from
the base's final database, ran the whole sign-off of each level with
``--record`` and eight jobs, then every check of the project's own and the
path and transition records of each run. It took 75 minutes and ended with
exit 0::

   SIGNOFF PASS ssw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_stepb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   make signoff exit 0

Both layouts came out byte for byte as before: the base's final DEF has
sha256 9725e3d0... and its GDS 865901ef..., as in runs 7 and 10, and
stepping B's DEF ee2b8704... and GDS fe678c80..., as in runs 9 and 10. The
kit's full DRC deck of run 10 therefore applies to both.

Two checks were not applicable here. The clone lay outside the project's
folder, where the locked limits are kept, so ``lock`` compared nothing; it
passed in the release runs (run 12) and in CI. ``record`` wrote the figures
to ``runs/signoff.csv`` rather than comparing them. The base's rows came out
unchanged from run 7, and stepping B's rows are new.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssw``
     - ``ssw_stepb``
   * - Setup, func, slow (ns)
     - +0.794
     - +0.793
   * - Setup, shift, slow (ns)
     - +1.086
     - +1.086
   * - Hold, func, fast (ns)
     - +0.075 at 40 ps
     - +0.071 at 60 ps
   * - Hold, shift, fast (ns)
     - +0.124 at 40 ps
     - +0.104 at 60 ps
   * - Worst transition, slow (ns)
     - 0.916, bar 1.2
     - 0.731, bar 0.8
   * - Clock latency and skew (ns)
     - 2.098, 0.110
     - 2.098, 0.108
   * - Placed cells
     - 70,077
     - 70,498
   * - Cell area (um2)
     - 1,028,600
     - 1,031,710
   * - Wire length (m)
     - 3.177
     - 3.180
   * - Power on the workload, typical (mW)
     - 24.30
     - 24.31
   * - Static IR drop
     - 0.059%
     - 0.059%
   * - Cells added, resized, moved
     -
     - 421, 44, 0 (0.66%)

The ``ssw_stepb`` run's frozen check found no change in ports, pins, pin
order, outline, clock tree or logic, its ``equiv`` and ``rtl`` checks
compared the ECO netlist with the synthesized netlist and with the frozen
RTL, and its goal on the touched share read 0.66% against 4%.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - ``ssw``
     - ``ssw_stepb``
   * - ``scan-shift``
     - every chain shifts
     - 8 of 8 chains
     - 8 of 8 chains
   * - ``reset-xcheck``
     - no output unknown after reset
     - RTL and netlist clean
     - RTL and netlist clean
   * - ``clock-gating``
     - at least 85%
     - 95.9%
     - 95.9%
   * - ``clock-tree``
     - skew 0.6 ns, insertion 2.7 ns
     - 0.142 ns, 2.349 ns
     - 0.142 ns, 2.349 ns
   * - ``hold-buffers``
     - under 8% of cell area
     - 1.22%
     - 1.51%
   * - ``utilization``
     - 54% at the floorplan
     - 53.58%
     - 53.58% (same floorplan)
   * - ``idle-power``
     - at most 12%
     - 10.60% (3.174 of 29.949 mW)
     - 10.60% (3.176 of 29.961 mW)
   * - ``check_floorplan.py``
     - floorplan and chains as planned
     - 0 misses
     - 0 misses
   * - ``equiv-gpl`` of the final netlist
     - proved equal to the RTL
     - pass
     - pass
   * - ``check-frozen-layout``
     - SRAMs and grid as in the base
     -
     - 6 SRAMs and 41,586 supply shapes equal
   * - ``eco-report``
     - at most 4% touched
     -
     - 0.66%, hold cells added 3,021 um2 (0.29% of cell area)

Paths and transitions
---------------------

The records of the two runs (``make records`` on each) show where stepping B
moved the margins. At the fast corner the thinnest hold class is still the
SRAM inputs behind the loop's clock gate, now at +0.071 ns with 60 ps
instead of +0.055 ns, and 39 of them lie under 100 ps where 56 did. The
scan hops rose from +0.105 to +0.118 ns. No pin exceeds 0.8 ns at the slow
corner, where the base had 4, and the worst is 0.731 ns::

   slew_record: class                                  pins    >0.8    >1.0     worst  worst pin
   slew_record: ports                                   617       0       0     0.663  u_record_writer.write_value[37]$_DFFE_PP_/SCD
   slew_record: other                                182671       0       0     0.731  u_record_writer._4751_/B
   slew_record: timer's own check with the bar at 0.8 ns: 0 pins

Not covered
-----------

The hand-off views are not part of ``make signoff``. They were built from
the same clone afterwards with ``make views-all``, which ended with exit 0
and found the two abstracts interchangeable::

   compare_lef: 1 macro compared, 215 items pass, 0 misses
   NOTE  ssw OBS: differs, 438 shapes only in A and 427 only in B, not failed

The kit's extra DRC rules and density rules are not part of the whole
sign-off at this size. The extra rules ran in run 10, and density was not
run.
