Run 5: idle power over the limit
================================

The idle-power measure runs the ``workload`` bench on the routed netlist,
takes the activity of a drained idle stretch (3,000 cycles between windows
with ``adc_valid`` low) and of a full-load stretch (position results 10 to
30, 5,496 cycles), and compares the standard-cell power of the two at the
typical corner on extracted wires.

On the first routed layout idle power was 4.02 mW against 30.03 mW at full
load, 13.39%, over the 12% limit. Sequential cells took 2.02 mW of it and the
clock network 1.75 mW. About 300 flops still had a clock while idle: 158 in
the window unit, 99 of the 147 in the sample input, 40 on ``pclk`` in the
bridge and 3 in the core reset unit. The plan lets only the sample count,
the window scheduler, the synchronizers and the trunk run when idle.

The sample input's two copies have an enable, but synthesis built it as a
hold multiplexer (its report lists 676 register bits whose enable it judged
late or untimed), so the 96 copy flops and their valid bits were clocked
every cycle. The copies now sit behind a clock gate of their own, which
opens while a valid word or a non-zero copy is present. The RTL change is in
the commit that says so, and the testbench passed unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Full-load standard-cell power
     - 30.03 mW
     - 29.95 mW
   * - Idle standard-cell power
     - 4.02 mW
     - 3.17 mW
   * - Idle over full load
     - 13.39%
     - 10.60%
   * - clk insertion (slow corner)
     - 2.05 to 2.17 ns
     - 2.21 to 2.35 ns
   * - clk skew
     - 0.118 ns
     - 0.142 ns

Synthesis of the changed RTL gave 59,311 cells. The activity comes from a
zero-delay simulation, so glitches are not counted in either window.
