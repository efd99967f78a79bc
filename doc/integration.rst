Bentbill-SSW integration notes
==============================

Bentbill-SSW (``ssw``) is a flat hard block in IHP SG13G2 that takes the
servo ADC's samples on its west edge, drives the write-clock synthesizer and
the servo processor from its east edge, and is programmed over APB on its
south edge. It runs at 137.5 MHz and contains six
``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs. Two revisions are delivered.
Stepping A is the base database, and stepping B is an ECO on it with more
hold margin and a tighter transition limit. Both have the same outline, pins
and power grid, so you can swap one for the other without changing the chip
floorplan. The outline is planned at about 1,503 x 1,002 um, an estimate
until the first synthesis gives the cell area.

Delivered views
---------------

The Makefile builds every view for both revisions from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Full layout, SRAMs merged
   * - LEF
     - Abstract with pins, obstructions and the supply straps
   * - Liberty
     - Timing model at the slow corner (1.08 V, 125 C) and the fast corner
       (1.32 V)
   * - Netlist
     - Routed Verilog netlist
   * - SPEF
     - Extracted parasitics at the slow and fast corners
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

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
block's own drop is estimated at under 0.2% at the average density, which
the sign-off IR drop run replaces with a measured figure.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Edge
     - Notes
   * - ``clk``
     - 137.5 MHz (7.2727 ns)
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
     - ``clk`` 137.5 MHz, ``pclk`` 50 MHz
   * - ``shift``
     - 1
     - 1
     - both 20 MHz

Hold ``scan_en`` and ``test_mode`` low for the whole of functional
operation. In ``shift``, hold both high. Every clock gate is then open, the
SRAM enables are held low, and ``test_mode`` bypasses the reset
synchronizers so that the tester drives ``rst_n`` and ``presetn`` directly.
Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``, and ``scan_out`` is low
in functional operation.

Resets
------

``rst_n`` is synchronized to ``clk`` for its assertion as well as its
release, so ``clk`` must run while it is low. Hold ``rst_n`` low for at
least four ``clk`` cycles. ``presetn`` is asserted asynchronously and
released on ``pclk``. You can reset either domain alone, and the
Bentbill-SSW interface specification, section Resets, gives the cycle
timing.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The core's registers, records and counters are cleared and its
       outputs go to 0. SRAM contents are kept, except that a write in
       flight may or may not have happened. Every APB transfer during the
       reset ends at once with ``apb_slverr`` high.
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

The APB port is an APB3 slave with an 8 KB window. A transfer takes about
eight ``pclk`` cycles, and never fewer than four, because each access
crosses to ``clk`` and back. ``apb_irq`` is a level, synchronized into
``pclk``, so it rises and falls a few ``pclk`` cycles after the event or the
clearing write. The register map is in the Bentbill-SSW interface
specification, section Registers.

Estimates
---------

Figures marked as estimates in these notes and in the Bentbill-SSW block
plan, such as the full-load power and the IR drop, rest on the typical
library and on models that are not yet signed off. Measured figures replace
them as the sign-off runs of each revision complete.
