Run 14: closing the 156.25 MHz grade
====================================

The grade ``ssw_156`` was built with ``make LEVEL=ssw_156 gds`` on eight
threads, about 70 s from synthesis to GDS, and judged at detailed placement,
after the clock tree and at global route before it was routed. Three things
had to change on the way. None touched the RTL or the base's results.

Synthesis and floorplan
-----------------------

Synthesis at 6.4 ns gave 839,383 um2 of standard cells against the base's
837,496 um2, and the floorplan, with the base's die height, put the grade at
53.67% of the base's core (53.58% for the base). The block plan compares the
units in its section 156.25 MHz grade. At detailed placement, with ideal
clocks, the worst setup slack was +0.13 ns, on the odd table SRAM's read
into the loop::

   start                          end                            paths   worst_ns
   u_tab_ram_odd                  u_loop                             7      0.128
   u_tab_ram_even                 u_loop                             1      0.239
   u_loop                         u_loop                             2      0.305

Pins
----

The first layout placed its pins with the base's pin script. The pin placer
reads the netlist, so the same constraints put 198 of the 205 signal pins
elsewhere. The sign-off's frozen check of that layout showed it::

   FAIL  frozen       2 of 4 items passed
         fail pins: 198 changes: adc_data[0] (was Metal3 0.0 674.42 0.72 674.62, is Metal3 0.0 736.16 0.72 736.36), ...
         fail pin_order: 170 changes: ...

The pin stage of a level with a base now places every pin with the base's
layer, shape and place, read from the base's pin stage
(``build/ssw/2_2_pins.def``). The frozen check then passed with 4 of 4
items, and the project's floorplan check compares all 205 pins, the die
and the six SRAMs with the base.

Scan chain trace
----------------

Setup repair at 6.4 ns splits the load of some flop outputs with an
inverter pair, and strings inverters on the ``scan_en`` tree. The floorplan
check's chain trace followed buffers alone, so it reported every chain
broken on the first routed grade although the chains shift (``make
scan-shift``: 8 of 8). The trace now follows inverters in pairs, and
checks that the scan gate's enable is ``scan_en`` of the right polarity.
The base's and stepping B's layouts still pass it.

SRAM clocking
-------------

The plan clocks each SRAM ahead of its read registers. The clock tree stage
hangs an SRAM's clock pin on the tree a number of levels above the leaf
that clocks those registers. Each setting was judged at global route, with
the flow's own timer and the grade's constraints:

.. list-table::
   :header-rows: 1

   * - Levels above the leaf
     - SRAM clock driver
     - Worst SRAM read (ns)
     - Worst overall (ns)
     - SRAM input hold, fast (ns)
   * - 0 (the base's clocking)
     - inverter
     - +0.384
     - +0.384, SRAM read
     - +0.100
   * - 1
     - buffer
     - +0.386
     - +0.386, SRAM read
     - +0.100
   * - 2
     - inverter
     - +0.558
     - +0.486, tracker sum
     - +0.100

One level gained nothing. The odd table SRAM's clock arrived at 2.152 ns
against 2.126 ns with the base's clocking, because a buffer of two stages
(0.132 ns) took the place of the inverter (0.048 ns) that the skipped stage
had needed, and the longer wire from the higher driver took the rest::

   0.185    2.020 ^ clkbuf_10_16_0__2150_/X (sg13g2_buf_4)
   0.132    2.152 ^ u_tab_ram_odd.u_macro_clock_driver/X (sg13g2_buf_8)

Two levels keep an inverting driver and clock the SRAMs 0.28 ns ahead, by
the clock measure's spread of insertion (1.988 to 2.271 ns with the SRAM
pins, skew 0.283 ns against 0.6). The flow's hold repair kept every SRAM
input at its 0.1 ns margin in all three. The grade uses two levels.

Without the advance the SRAM read would not have missed, unlike the plan's
estimate of about -0.08 ns, because the estimate kept the base's placement.
In the base, with 0.8 ns to spare, the table SRAMs' read registers lay
spread over the band (those of ``u_tab_ram_even`` from 10 to 570 um from
the SRAM's pin edge). Timing-driven placement at 6.4 ns put every SRAM's
read registers within 15 um of its pin edge, as the plan asks, so the wire
from ``A_DOUT`` is short for all six.

Routing
-------

Global route ended with 2 tracks of overflow on 2 gcell edges, both on
Metal2, and the tightest area at 86% of what detailed routing can fill.
Detailed routing left no violation. The routed picture is
``doc/ssw_156_routed.png``.

Sign-off of the two settings
----------------------------

The whole sign-off ran on the one-level layout first (final DEF 37c5f98d),
without ``--record``. Every check passed except ``record``, which needs a
first run that writes the grade's rows: setup +0.410 ns (SRAM read), hold
+0.097 ns at 60 ps (SRAM inputs, fast), power 26.8 mW on the workload at
6.4 ns. The two-level layout (final DEF ec11446d, GDS bd79e116) is the
grade's, and run 15 signs it off.

.. list-table::
   :header-rows: 1

   * - Class, sign-off, slow setup and fast hold (ns)
     - Base at 7.2727 ns (run 8)
     - One level at 6.4 ns
     - Two levels at 6.4 ns (run 15)
   * - SRAM read, setup
     - +0.794
     - +0.410
     - +0.599
   * - Register to register, setup
     - +1.089
     - +0.674
     - +0.737
   * - Ports, setup
     - +1.278
     - +1.072
     - +1.100
   * - Crossing bound, setup
     - +1.086 against 7.2 ns
     - +0.824 against 6.4 ns
     - +1.143 against 6.4 ns
   * - SRAM inputs, hold
     - +0.075 at 40 ps
     - +0.097 at 60 ps
     - +0.094 at 60 ps

The flow's own slack after routing (+0.537 ns setup, +0.072 ns hold at the
fast corner) read 0.06 ns under the sign-off's for setup and 0.02 ns under
it for hold.
