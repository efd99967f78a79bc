Bentbill-SSW integration notes
==============================

Bentbill-SSW (``ssw``) is a flat hard block in IHP SG13G2 that takes the
servo ADC's samples on its west edge, drives the write-clock synthesizer and
the servo processor from its east edge, and is programmed over APB on its
south edge. It runs at 137.5 MHz, or at 156.25 MHz in its second grade,
and contains six ``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs. The die is
1,808.73 x 1,205.82 um (core 1,789.44 x 1,183.14 um), and this outline is
fixed for every revision and grade. The compact derivative has an outline
of its own, 1,581.93 x 1,054.62 um.

Six databases are delivered. Stepping A is the base at 137.5 MHz.
Stepping B is an ECO on it with 60 ps of hold uncertainty instead of 40 ps
and a 0.8 ns transition limit instead of 1.2 ns. The 156.25 MHz grade
(``ssw_156``) is built afresh from the same RTL at 6.4 ns, with stepping B's
margins. The low-power level (``ssw_lp``) is the base's placement with a
clock tree built for power and stepping B's margins. These four have the
same outline, pins, SRAM places and power grid, so you can swap one for
another without changing the chip floorplan. The compact derivative
(``ssw_compact``) is built afresh from the same RTL at 137.5 MHz with
stepping B's margins, in a 3:2 slot of at most 1.67 mm2 for a
cost-reduced chip, with its revisions A0 and A1. It keeps the pin edges
but not the pin places, and it cannot replace the others in the same
floorplan.

Delivered views
---------------

``make views`` builds the base's views in ``build/ssw/views``, ``make
views-stepb`` those of stepping B in ``build/ssw_stepb/views``, ``make
LEVEL=ssw_156 views`` those of the grade in ``build/ssw_156/views`` and
``make LEVEL=ssw_compact views`` those of the compact's revision A0 in
``build/ssw_compact/views``, ``make LEVEL=ssw_compact views-a1`` those
of its revision A1 in ``build/ssw_compact_a1/views``, and ``make
LEVEL=ssw_lp views`` those of the low-power level in
``build/ssw_lp/views``, each from a clean checkout. ``make LEVEL=ssw_lp
views-grade`` also compares the low-power level's abstract with the
base's. ``make views-all`` builds both steppings' views and compares
their abstracts, ``make views-grade`` does the same for the base and the
grade, and ``views-a1`` for A0 and A1.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``ssw.gds``
     - Full layout, standard cells and SRAMs merged
   * - LEF
     - ``ssw.lef``
     - Abstract with pins, obstructions and the supply straps
   * - Liberty
     - ``ssw_slow.lib``, ``ssw_typ.lib``, ``ssw_fast.lib``
     - Timing model at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C
   * - Netlist
     - ``ssw.v``
     - Routed Verilog netlist, fill cells left out
   * - SPEF
     - ``ssw_slow.spef``, ``ssw_typ.spef``, ``ssw_fast.spef``
     - Extracted parasitics at each corner
   * - SDC
     - ``ssw_func.sdc``, ``ssw_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes as applied to the
       built clock tree

Timing views
~~~~~~~~~~~~

Each Liberty model is written in a session of its own, with only its
corner's libraries loaded, so a fast model never takes the slow corner's
clock-to-output. The models come from the ``func`` constraints with
propagated clocks and without the port drivers of the block's own SDC,
because a model would otherwise count the clock port's driver into every
arc. Note these consequences:

- The block's clock insertion delay is inside every arc. The ``adc_data``
  hold constraint is therefore about 1.3 ns at the slow corner and the
  setup constraint is negative, both referred to the ``clk`` pin.
- The port budgets of the SDC (input delays, output delays and loads) are
  not in the model. The model gives the block's own part of each path, and
  the chip's timing adds its own.
- The model's ``max_transition`` on the inputs is the database's limit,
  1.2 ns for the base and 0.8 ns for stepping B and the grade.
- The ``shift`` mode has constraints but no model.

The extraction rules are nominal only. The SPEF files are one extraction
whose capacitances are scaled to the sign-off's corners, 1.12 times nominal
at the slow corner, 1.00 at the typical and 0.88 at the fast one.
Resistance is not scaled.

Stepping A and stepping B
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping A (base)
     - Stepping B
   * - Hold uncertainty, both modes
     - 40 ps
     - 60 ps
   * - Transition limit on core nets
     - 1.2 ns
     - 0.8 ns
   * - Standard cells
     - as signed off
     - 421 cells added (hold and slew buffers), 44 resized, none moved
   * - Outline, pins, supply pins, power grid, SRAM placement, clock tree
     - as signed off
     - unchanged
   * - RTL and function
     - frozen RTL
     - the same, proved equivalent

The GDS, netlist, SPEF and Liberty views differ between the revisions. The
LEF keeps its outline, every pin shape and the supply pins, and only its
obstructions differ where the ECO's wires run (``make views-all`` prints
the comparison). The two SDC files differ in the hold uncertainty and the
transition limit alone.

To swap stepping A for stepping B, replace the GDS, netlist, Liberty and
SPEF views, and time the chip with stepping B's SDC margins. The floorplan,
the block's placement, the chip's power straps over it and the routing to
its pins stay as they are.

The 156.25 MHz grade
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping A and B
     - Grade ``ssw_156``
   * - ``clk`` in ``func``
     - 137.5 MHz (7.2727 ns)
     - 156.25 MHz (6.4 ns)
   * - ``pclk``, and every clock in ``shift``
     - 50 MHz, 20 MHz
     - the same
   * - Hold uncertainty, transition limit
     - 40 ps and 1.2 ns (B: 60 ps and 0.8 ns)
     - 60 ps and 0.8 ns
   * - Port budgets outside the block
     - 2.9, 3.3, 3.6 and 8 ns
     - the same
   * - Scan port budgets on ``clk``
     - 1.455 ns
     - 1.28 ns (20% of the period)
   * - Outline, pins, pin order, supply pins, SRAM places, power grid
     - as signed off
     - the same as the base
   * - Standard cells, clock tree, routing
     - the base's (B adds cells)
     - its own
   * - RTL, registers, bench figures in cycles
     - frozen RTL
     - the same, proved equivalent

Every view of the grade differs from the base's except the abstract's
outline, pins and supply pins, which the comparison of ``make views-grade``
shows to be the same (only obstructions and the pins' antenna figures
differ). The grade's SDC files differ from the base's in the ``clk``
period, the scan port budgets on ``clk``, the ``clk`` to ``pclk`` crossing
bound (6.4 ns against 7.2 ns), the hold uncertainty and the transition
limit.

The grade clocks its SRAMs about 0.28 ns ahead of their read registers, so
its clock skew with the SRAM clock pins is larger than the base's (see the
README). The chip sees only the insertion delay at the block's port
registers, which is close to the base's.

To swap the base for the grade, replace every view but the LEF, time the
chip's ``clk`` domain at 6.4 ns with the grade's SDC, and check the chip's
side of the ``adc``, ``wcs`` and ``srv`` interfaces at that period, since
their budgets outside the block stay as they are. The floorplan, the
block's placement, the chip's straps over it and the routing to its pins
stay. The block's power rises with the clock, about 14% (see Power).

The compact derivative
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping A and B
     - Compact ``ssw_compact``
   * - ``clk``, ``pclk``, every clock in ``shift``
     - 137.5 MHz, 50 MHz, 20 MHz
     - the same
   * - Hold uncertainty, transition limit
     - 40 ps and 1.2 ns (B: 60 ps and 0.8 ns)
     - 60 ps and 0.8 ns
   * - Port budgets outside the block, scan port budgets
     - 2.9, 3.3, 3.6 and 8 ns; 1.455 ns
     - the same
   * - Die
     - 1,808.73 x 1,205.82 um, 2,181,003 um2
     - 1,581.93 x 1,054.62 um, 1,668,335 um2
   * - Core
     - 1,789.44 x 1,183.14 um
     - 1,562.40 x 1,031.94 um, at (9.60, 11.34) um
   * - Pin edges and layers
     - see Pins and power
     - the same edges and layers, other places
   * - Supply pins
     - TopMetal1 straps, 4 um wide, every 75.6 um
     - TopMetal1 straps, 4 um wide, every 151.2 um
   * - SRAMs
     - two rows against the east core edge, pins facing the band
     - the same arrangement in the smaller core
   * - RTL, registers, bench figures in cycles
     - frozen RTL
     - the same, proved equivalent

The compact's west edge carries the 51 pins of ``clk``, ``rst_n``,
``adc_valid`` and ``adc_data``, the east edge the 51 ``wcs_*`` and
``srv_*`` pins, and the south edge the 103 APB and test pins from x = 20.6
to 252.0 um, west of ``u_rec_ram2``. The pin placer sets the places and
the order along each edge, so they differ from the base's, and the
``adc_data`` bits are not in index order. Take them from the compact's own
abstract (``build/ssw_compact/views/ssw.lef``).

The supply pins are 10 ``VDD`` and 11 ``VSS`` straps on TopMetal1, running
the core's height, with short TopMetal1 pieces of the SRAM grid beside
them. The straps stand twice as far apart as in the base, which frees
routing tracks under them. The chip's TopMetal2 grid can still cross every
strap. The block's own static drop is 0.10% per rail with ideal supplies at
these pins in revisions A0 and A1 (run 39).

Use the compact's own SDC, Liberty, SPEF and netlist. Its constraints are
stepping B's: the base's modes with 60 ps of hold uncertainty and the
0.8 ns transition limit.
Power on the workload is 23.8 mW at the typical corner (run 39), close to
the base's, since the function and clock are the same and the wires are
shorter.

The low-power level
-------------------

The low-power level ``ssw_lp`` takes the base's place for the chip's
low-power bin. It is the base's netlist and placement with a clock tree
built for power, routed afresh, so every view but the abstract differs
from the base's.

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping A and B
     - Low-power ``ssw_lp``
   * - Clocks, port budgets, scan port budgets
     - 137.5 MHz, 50 MHz, 20 MHz; 2.9, 3.3, 3.6 and 8 ns; 1.455 ns
     - the same
   * - Hold uncertainty, transition limit
     - 40 ps and 1.2 ns (B: 60 ps and 0.8 ns)
     - 60 ps and 0.8 ns
   * - Outline, pins, pin order, supply pins, SRAM places, power grid
     - as signed off
     - the base's
   * - Standard cells
     - the base's (B adds cells)
     - the base's placement, with its own clock tree, repairs and routing
   * - ``clk`` insertion at the port registers, slow corner
     - 2.098 ns
     - 1.913 ns
   * - Power on the workload, typical corner
     - 24.3 mW
     - 22.6 mW

To swap the base for the low-power level, replace every view but the LEF,
and time the chip with the level's SDC, which carries stepping B's margins.
The floorplan, the chip's straps over the block and the routing to its pins
stay. The port skew at the block's registers is 0.156 ns against the
base's 0.079 ns, within the same budgets (run 39).

Revisions A0 and A1 of the compact
----------------------------------

The compact's first mask set is revision A0, ``ssw_compact``, with 40
clusters of spare cells in its base layers, two of them beside the
register file's read data registers. It supersedes
the compact's layout of release 1.2, which has no spare cells and stays
buildable from that release's commit. Revision A1, ``ssw_compact_a1``, is
a metal change of A0 that adds the position limit interrupt and the
``REVISION`` register (interface specification, section "Revision A1").

A1 drops in for A0. Ports, pins, pin order, outline, supply pins and the
abstract are A0's, and every cell and fill cell of A0 stands in the same
place with the same master. A1 changes only wires and vias on Metal1 to
Metal4 and Via1 to Via3. Metal5, Via4, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are A0's, shape for shape, so an A1 mask set takes only the
masks from Metal1 to Metal4 and their vias that the change touches. Take A1's
own netlist, Liberty, SPEF and SDC: the new nets and the spare cells that
they use change its internal timing, and its Liberty models the same ports
with slightly different delays. The constraints are A0's.

Firmware can tell the revisions apart by reading 0x0FC: A1 returns
0x0000_00A1 with ``apb_slverr`` low, and A0 ends the read with
``apb_slverr`` high and read data 0. On A0, bit 5 of ``IRQ_STATUS`` and
``IRQ_ENABLE`` reads 0 and ignores writes, so firmware written for A1 runs
on A0 without the limit interrupt.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``clk``, ``rst_n``, ``adc_data``, ``adc_valid``
     - Metal3, Metal5
   * - East
     - ``wcs_freq_word``, ``wcs_freq_valid``, ``srv_pos_err``,
       ``srv_pos_spiral``, ``srv_pos_valid``
     - Metal3, Metal5
   * - South, west end
     - ``pclk``, ``presetn``, the ``apb_*`` pins, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - Metal2, Metal4
   * - Top
     - ``VDD``, ``VSS``
     - TopMetal1

Signals inside the block route on Metal1 to Metal5. The supply pins are the
vertical TopMetal1 straps of the block's grid, 4 um wide and 75.6 um apart,
running the full core height. TopMetal2 is kept free over the
whole block, so that the chip's grid can cross the straps and drop vias onto
them anywhere.

The block's static IR drop limit is 3% per rail, measured from its
TopMetal1 pins. That is the block's own share. At the chip level the drops of
the package, the chip grid and the block add, so the chip must share out its
total budget and keep the drop at the block's pins within what remains. The
sign-off measured the block's own drop on the workload at 0.038% in the
base, 0.041% in stepping B, 0.050% in the grade, 0.103% in the compact's
A0 and A1 and 0.048% in the low-power level (run 39), with the supplies
ideal at the pins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Edge
     - Notes
   * - ``clk``
     - 137.5 MHz (7.2727 ns), the grade 156.25 MHz (6.4 ns)
     - west
     - Insertion delay at most 2.7 ns and skew at most 0.6 ns at the slow
       corner
   * - ``pclk``
     - 50 MHz (20 ns)
     - south
     - Asynchronous to ``clk``

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. To use them, balance the clock of the
ADC interface and of the east-edge receivers against the block's insertion
delay. The block divides no clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 137.5 MHz (the grade 156.25 MHz), ``pclk`` 50 MHz
   * - ``shift``
     - 1
     - 1
     - both 20 MHz

Hold ``scan_en`` and ``test_mode`` low for the whole of functional
operation. In ``shift``, hold both high. Every clock gate is then open, the
SRAM enables are held low, and ``test_mode`` bypasses the core reset
sequencer and the APB reset synchronizer so that the tester drives ``rst_n``
and ``presetn`` directly.
Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``, and ``scan_out`` is low
in functional operation.

Resets
------

``rst_n`` is synchronized to ``clk`` for its assertion as well as its
release, so ``clk`` must run while it is low. Hold ``rst_n`` low for at
least four ``clk`` cycles. ``presetn`` is asserted asynchronously and
released on ``pclk``. The APB bridge learns of a core reset through a flag
that samples ``rst_n`` on ``pclk`` through two flops, for its fall as for its
rise, so the value of ``rst_n`` at one ``pclk`` edge shows on the flag from
the next edge on. ``presetn`` does not clear the flag. You can reset either
domain alone, and the Bentbill-SSW interface specification, section Resets,
gives the cycle timing.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The core's registers, records and counters are cleared and its
       outputs go to 0. SRAM contents are kept, except that a write in
       flight may or may not have happened. An APB transfer ends with
       ``apb_slverr`` high and ``apb_rdata`` 0 if ``rst_n`` is low at any
       ``pclk`` edge of its access phase up to the edge at which the bridge
       takes the core's response, two edges before ``apb_ready`` rises, or
       if its access phase is first sampled at either of the first two
       ``pclk`` edges after ``rst_n`` rises. A fall of ``rst_n`` after that
       edge leaves the transfer to end as it would have.
   * - ``presetn``
     - Only the APB side of the bridge is cleared. An access that had
       already reached the core is completed, its response is dropped, and
       the first transfer after the reset waits for it and then completes
       normally.

Port budgets
------------

Every input is driven by ``sg13g2_buf_4`` (the clock pins by
``sg13g2_buf_8``), and every output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` budget outside the block
     - ``shift`` budget
   * - ``adc_data``, ``adc_valid``
     - ``clk``
     - input 2.9 ns
     - 10 ns each way
   * - ``wcs_freq_word``, ``wcs_freq_valid``
     - ``clk``
     - output 3.3 ns
     - 10 ns each way
   * - ``srv_pos_err``, ``srv_pos_spiral``, ``srv_pos_valid``
     - ``clk``
     - output 3.6 ns
     - 10 ns each way
   * - ``apb_*``
     - ``pclk``
     - 8 ns each way
     - 10 ns each way
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 6), ``pclk`` (chain 7)
     - 20% of the period each way
     - 10 ns each way

Data interfaces
---------------

``adc_data`` carries eight samples a cycle. Sample k is bits 6k+5 to 6k,
two's complement, and sample 0 is the earliest. ``adc_valid`` marks a word
of samples, and the block takes one every cycle without stall.

The APB port is an APB3 slave with an 8 KB window. A register access takes
nine ``pclk`` cycles with its setup phase, because each access crosses to
``clk`` and back. The interface specification, section APB transfers, gives
the cycles of the other transfers. ``apb_irq`` is a level, synchronized into
``pclk``, so it rises and falls a few ``pclk`` cycles after the event or the
clearing write. The register map is in the Bentbill-SSW interface
specification, section Registers.

Power
-----

On the sign-off's workload at the typical corner the block takes 23.6 mW
in either revision, 26.3 mW in the grade at 156.25 MHz, 23.8 mW in the
compact's A0 and A1, and 22.6 mW in the low-power level (run 39). With the
block enabled between search windows and no samples, the standard cells
take 10.8% of their full-load power in both revisions, 11.0% in the grade,
10.3% in A0 and A1 and 10.1% in the low-power level (``make idle-power``,
run 39). The README gives each database's figures with the run that made
them.
