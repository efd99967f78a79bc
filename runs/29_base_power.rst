Run 29: power record of the base
================================

The low-power level starts from the base's power on the workload. This run
reads the sign-off's power check of the base's final database (DEF
9725e3d0, release 1.3) and writes the power record::

   signoff run signoff/ssw.toml --only power -j 8 --out build/signoff/power_ssw
   make power-record POWER_RUN=build/signoff/power_ssw POWER_RECORD_DIR=build/power_record
   make idle-power FINAL_DEF=build/ssw/6_final.def MEASURES_DIR=build/measures_base_power

The power check took 4.5 minutes. The workload runs 412.4 us, 56,701
cycles of ``clk`` at 7.2727 ns, at the typical corner, and the check
annotated every one of the 241,221 pins. ``make signoff-base`` now writes
the same record after the base's whole sign-off.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Sequential
     - 15.454
     - 63.6%
   * - Clock network
     - 6.680
     - 27.5%
   * - Combinational
     - 2.128
     - 8.8%
   * - SRAMs
     - 0.040
     - 0.2%
   * - Total
     - 24.302
     -

Internal power is 17.919 mW, switching 6.370 mW and leakage 0.013 mW, which
the groups above already hold.

Units
-----

The clock network's power is shared out to the units by the register
clock-pin capacitance below each clock cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Sequential (mW)
     - Clock (mW)
     - Combinational (mW)
     - Total (mW)
   * - ``u_sync_detect``
     - 989
     - 4.498
     - 1.574
     - 0.801
     - 6.873
   * - ``u_demod``
     - 890
     - 3.721
     - 1.515
     - 0.306
     - 5.542
   * - ``u_record_writer``
     - 831
     - 2.771
     - 1.105
     - 0.025
     - 3.901
   * - ``g_tracker[0]``
     - 993
     - 1.632
     - 0.640
     - 0.273
     - 2.545
   * - ``u_window``
     - 158
     - 0.875
     - 0.559
     - 0.101
     - 1.535
   * - ``u_sample_in``
     - 147
     - 0.616
     - 0.387
     - 0.005
     - 1.008
   * - ``u_apb_bridge``
     - 125
     - 0.416
     - 0.338
     - 0.001
     - 0.755
   * - ``u_regs``
     - 636
     - 0.390
     - 0.199
     - 0.002
     - 0.591
   * - ``u_loop``
     - 1,079
     - 0.369
     - 0.190
     - 0.009
     - 0.568
   * - ``g_tracker[1]``
     - 993
     - 0.001
     - 0.053
     - 0.001
     - 0.055

Top-level cells take 0.599 mW of combinational power, and the SRAM
wrappers, the reset units and the clock gates 0.02 to 0.09 mW each.
Tracker 1 never owns a record in the workload, so its gate stays closed.

Clock network by part
---------------------

The record traces the tree from ``clk`` and ``pclk`` through buffers,
inverters and clock gates, and splits each clock net's switching power by
capacitance: the register clock pins and the wire of the leaf nets, and the
input pins of the leaf drivers on the nets above. Wire capacitance comes
from the sign-off's typical-corner SPEF, pin capacitance from the Liberty.
The parts sum to the report's clock group, and ``0.5 C V^2 f`` of the
clock nets gives the report's switching power, 4.642 mW, to the microwatt.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Cells or load
   * - Flop and SRAM clock pins
     - 1.545
     - 21.0 pF
   * - Leaf wire
     - 0.845
     - 11.5 pF
   * - Input pins of the leaf drivers
     - 0.818
     -
   * - Inside the leaf drivers
     - 0.728
     - 994 cells, 948 behind a clock gate
   * - Gated tree above the leaves
     - 1.793
     - 496 cells
   * - Clocked every cycle
     - 0.951
     - 105 cells (``clk`` 99 cells 0.908 mW, ``pclk`` 6 cells 0.044 mW)
   * - Sum
     - 6.680
     - report 6.680

By master, ``inv_4`` takes 2.746 mW in 1,002 cells and ``inv_8`` 1.831 mW
in 275. The 84 ``buf_8`` and 34 ``buf_16`` take 1.244 mW, most of them in
the first 17 levels of ``clk``, from the port to the root gates. The
``clk`` tree is 24 levels deep from the port: a chain of 1 to 4 cells a
level down to level 8, the 17 clock gates at levels 8 to 17, and most
cells at levels 18 to 23 (101, 105, 263, 420, 318 and 138 cells). The
whole-run record in release 1.3 gave a clock-pin slew of 66.8 ps at the
typical corner; a power check alone does not report it.

Idle
----

The idle-power measure of the same layout takes a full-load window
(position results 10 to 30) and a drained idle stretch of the same
workload, on its own extraction at the typical corner. It gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Full load (mW)
     - Idle (mW)
   * - Sequential
     - 18.860
     - 1.444
   * - Clock network
     - 8.298
     - 1.477
   * - Combinational
     - 2.792
     - 0.252
   * - Standard cells
     - 29.949
     - 3.174

Idle over full load is 10.60%, against 12%, as in run 5. At idle the
clock network takes 1.477 mW, nearly half of the idle power: the trunk,
the sample input's path back west to its gates and the branches of the 202
flops without a gate, which the clock gates cannot stop.

Flops clocked while their value holds
-------------------------------------

A clock edge at a flop whose ``Q`` does not change is wasted. The record
counts, for each flop, the rising edges at its clock pin and the changes of
its ``Q``, and estimates the saving of enable gating as the held share of
the flop's own internal power and of its share of its leaf driver's power.
It is an upper bound, since it counts nothing for the enable logic or the
added gates. 95.9% of the 360,139 million clocked edges a second leave the
value as it was.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Held share
     - Saving (mW)
   * - ``u_sync_detect``
     - 989
     - 92.6%
     - 4.735
   * - ``u_demod``
     - 890
     - 95.9%
     - 4.156
   * - ``u_record_writer``
     - 831
     - 99.6%
     - 3.310
   * - ``g_tracker[0]``
     - 993
     - 95.9%
     - 1.811
   * - ``u_window``
     - 158
     - 95.5%
     - 1.058
   * - ``u_sample_in``
     - 147
     - 95.0%
     - 0.680
   * - ``u_apb_bridge``
     - 125
     - 99.6%
     - 0.553
   * - ``u_regs``
     - 636
     - 99.7%
     - 0.465
   * - ``u_loop``
     - 1,079
     - 98.3%
     - 0.438
   * - All units
     - 7,038
     - 95.9%
     - 17.399

The register groups with the largest saving are the detector's
``quarter_sum`` (288 flops, 1.432 mW), ``half_sum`` (160, 0.771) and
``history`` (144, 0.689), the record writer's ``desc_offset`` (128, 0.522,
which changes once in 13,000 edges), and the demodulator's ``product_i``
and ``product_q`` (104 each, 0.52). The detector's sums are pipeline
registers that load every cycle while a sample is valid and hold their
value between samples, so a per-stage valid enable would gate them. The
record writer's descriptor fields change once per record. These lists are
the basis of a later RTL revision; the low-power level changes no RTL.

Against the plan
----------------

The groups and the clock parts agree with the plan's figures. The plan's
unit figures are the units' sequential power alone. The plan's clock parts
sum to 6.63 mW because they used the nominal pin capacitance, 1.1% below
the larger of rise and fall that the timer uses; the record's parts use the
latter and sum to the report's 6.680 mW.
