Bentbill-SSW block plan
=======================

Bentbill-SSW is the spiral self-servo-write demodulator of the servo
controller chip. While the drive writes its final servo wedges, the head
crosses the pre-written spirals, and the block turns each crossing into a
timing error for the write-clock synthesizer and a position error for the
servo processor. It is one flat hard block, ``ssw``, built in IHP SG13G2 for
137.5 MHz (7.2727 ns), with about 32,000 standard cells and six
``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs. Stepping A ships the signed-off
routed database, and stepping B is an ECO on it.

The ports, the registers and the bit-exact arithmetic of every output are
given in the Bentbill-SSW interface specification, and you should read them
there. This plan does not repeat them.

Data flow
---------

The servo ADC delivers eight 6-bit samples a cycle on ``adc_data`` with
``adc_valid``, and the block takes them every cycle without stall. The
samples are registered at the west edge and copied twice, once for the
demodulator and once for the sync-mark detector, which splits the fan-out of
the 48-bit bus between two registers.

The demodulator mixes the samples with the spiral pattern frequency,
integrates them over a programmed interval and gives one 16-bit envelope
point per interval. Inside each search window the record writer watches the
envelope. It opens a record when the envelope rises through the high
threshold, stores the points in a record SRAM two to a word, and closes the
record when the envelope falls through the low threshold. A crossing
tracker then reads the closed record, fits a line to each flank of the
diamond and returns the crossing center. The loop logic turns the center
into a position error, corrects it from the learned position table and
drives it out on the east edge.

In parallel, the sync-mark detector correlates the samples with the sync
template at all eight sample phases and timestamps the mark against the
disk-locked sample count. The loop logic turns the mark time into a
corrected timing error, filters it and drives the frequency word out on the
east edge. With learning on, both errors also update their repeatable-error
tables.

The search window unit keeps the sample count and opens one window around
each expected crossing of spirals 0 to 511 in turn. Firmware programs the
block over APB through the bridge and the register file.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Port
     - Frequency
     - Use
   * - ``clk``
     - ``clk``
     - 137.5 MHz (7.2727 ns)
     - Core clock, the ADC rate over eight lanes. It enters on the west edge
       beside the samples and clocks every unit but the APB bridge.
   * - ``pclk``
     - ``pclk``
     - 50 MHz (20 ns)
     - APB clock, asynchronous to ``clk``. It enters on the south edge and
       clocks the APB side of the bridge.
   * - Core reset
     - ``rst_n``
     -
     - Active low. Both assertion and release are synchronized to ``clk``
       (see Resets).
   * - APB reset
     - ``presetn``
     -
     - Active low, asserted asynchronously and released through a
       synchronizer on ``pclk``.

Nothing in the block divides a clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - ``clk`` 137.5 MHz, ``pclk`` 50 MHz
     - Normal operation. Both pins are held by case analysis.
   * - ``shift``
     - 1
     - 1
     - both 20 MHz (50 ns)
     - Scan shift. Every clock gate is open, the core reset sequencer and
       the APB reset synchronizer are bypassed so that the tester drives
       both resets, and the SRAM enables are held low.

The SDC of each mode creates ``clk`` and ``pclk`` on their ports under the
same names. The block has full scan in eight chains. Chains 0 to 6 are on
``clk`` and chain 7 is on ``pclk``, so no chain crosses a domain.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 46 20

   * - Unit
     - Module
     - Work per cycle
     - Main sizes
   * - Sample input
     - ``ssw_sample_in``
     - Registers the 48 sample bits and valid at the west edge, then makes
       one copy for the demodulator and one for the sync-mark detector.
     - 3 x 49 flops
   * - Demodulator
     - ``ssw_demod``
     - Steps a 16-bit phase for each sample, multiplies the eight samples by
       cosine and sine, sums the lanes, integrates over 1 to 64 cycles and
       forms the 16-bit envelope point.
     - 16 multipliers of 6 x 8 bits
   * - Sync-mark detector
     - ``ssw_sync_detect``
     - Correlates the 32-term template of +1, 0 and -1 at all eight phases,
       applies the threshold, picks the best phase and timestamps the mark.
     - 8 correlators of 32 terms
   * - Search window
     - ``ssw_window``
     - Advances the 32-bit sample count by 8, opens and closes the window
       around each expected crossing and keeps the spiral index.
     - spiral index 0 to 511
   * - Record writer
     - ``ssw_record_writer``
     - Opens and closes records with hysteresis, packs two points a word,
       tracks the peak and owns the pool of four record buffers.
     - up to 512 points a record
   * - Crossing tracker
     - ``ssw_tracker``, ``TRACKERS`` instances
     - Reads a closed record one word a cycle, sorts the points into the
       rising and falling flank, accumulates the least-squares sums and
       solves both lines for the center with one shared multiplier and a
       serial divider.
     - busy at most 450 cycles a record
   * - Loop logic
     - ``ssw_loop``
     - Forms the timing error, runs the PI filter and the frequency word,
       forms the position error, learns both tables and arbitrates the
       table SRAM ports.
     -
   * - Register file
     - ``ssw_regs``
     - Holds configuration, status, counters and the interrupt, in the
       ``clk`` domain.
     -
   * - APB bridge
     - ``ssw_apb_bridge``
     - APB3 slave on ``pclk`` with a four-phase handshake into the ``clk``
       domain.
     -

Every SRAM, clock gate and synchronizer is instantiated through its wrapper:
``ssw_sram_256x32``, ``ssw_clock_gate`` (on ``sg13g2_slgcp_1``),
``ssw_sync_cell``, ``ssw_sync_flag`` and ``ssw_reset_sync``. ``ssw_sync_flag``
is the two-flop synchronizer without a reset, used for the bridge's core
reset flag. ``test_mode`` bypasses ``ssw_reset_sync`` alone.

Choosing TRACKERS
~~~~~~~~~~~~~~~~~

``TRACKERS`` sets the number of crossing trackers and is the block's sizing
parameter. One tracker busy for 450 cycles cannot keep up with a crossing
every 300 cycles, so only 2 and 3 are candidates. Two trackers give one
record every 450 / 2 = 225 cycles. Once every gap between record closes is
at least 225 cycles, a closing record always finds an idle tracker, so the
workload's gaps down to 250 cycles never queue a record.

After the first synthesis, ``TRACKERS`` is set to the candidate whose total
cell count comes nearest 32,000, among those for which the ``workload``
bench run meets all four bench goals (see Targets). Both candidates are far
above 32,000, and 2 is the nearer, so ``TRACKERS`` is 2. With it the
``workload`` run meets every bench goal (fit latency 113 cycles, no drop).

The planned size of 32,000 cells was low by nearly half. Each tracker needs
about 1,000 flops and 92-bit intermediate values to solve the fit exactly,
the sync detector adds some 1,500 full adders for eight 32-term
correlations every cycle, and synthesis keeps every register of the RTL so
that the netlist can be compared with it register by register. The planned
size is therefore corrected to about 60,000 cells, which is still within
the specification's ceiling of 64,000. Cells are counted by synthesis with
the slow library, each SRAM counting as one cell.

.. list-table:: Cell count by unit
   :header-rows: 1

   * - Unit
     - ``TRACKERS`` = 2
     - ``TRACKERS`` = 3
   * - Sample input
     - 214
     - 214
   * - Demodulator
     - 9,232
     - 9,285
   * - Sync-mark detector
     - 12,445
     - 12,683
   * - Search window
     - 1,069
     - 1,091
   * - Record writer
     - 3,931
     - 4,344
   * - Crossing trackers, all instances
     - 19,179
     - 28,610
   * - Loop logic
     - 8,859
     - 8,884
   * - Register file
     - 3,205
     - 3,214
   * - APB bridge
     - 364
     - 413
   * - Wrappers and top level
     - 813
     - 768
   * - Total
     - 59,311
     - 69,506
   * - Synthesis run
     - run 5
     - run 5, ``TRACKERS`` set to 3 in a copy of the top level

Memories
--------

All six memories are ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um,
with every signal pin on one long edge and the supply pins on Metal4.
``A_DLY`` is tied to 1 and the BIST port is tied off. The enables are forced
low while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Instance
     - Row and orientation
     - Contents
   * - ``u_rec_ram0``
     - north, first from the west, R0
     - Record buffer 0
   * - ``u_rec_ram1``
     - north, second, R0
     - Record buffer 1
   * - ``u_tab_ram_even``
     - north, east end, R0
     - Corrections for even spirals s, word s/2. Bits 15:0 hold the timing
       correction and bits 31:16 the position correction.
   * - ``u_rec_ram2``
     - south, first from the west, MX
     - Record buffer 2
   * - ``u_rec_ram3``
     - south, second, MX
     - Record buffer 3
   * - ``u_tab_ram_odd``
     - south, east end, MX
     - Corrections for odd spirals, laid out as the even table

A record buffer holds up to 512 points, two 16-bit points a word. It has one
owner at a time: the writer while it fills, one tracker while it is fitted,
or firmware while it is held. Each half of a table word is written with its
own bit mask, so a learning write changes only its own correction.

The slow-corner clock-to-output of these SRAMs is 5.19 ns. ``A_DOUT`` goes
straight into a register placed at the SRAM's pin edge, and the multiplexer
that selects one of the four record buffers comes one cycle later (see
Budgets).

Sync mark to frequency word
---------------------------

The write-clock loop's phase margin allows 12 cycles from the edge at which
the mark's last sample is on ``adc_data`` (cycle 0) to the cycle in which
``wcs_freq_valid`` is high at the port. The path uses all 12, so a register
added anywhere on it breaks the limit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work registered at the end of the cycle
   * - 0
     - West-edge sample register
   * - 1
     - Sync detector's copy of the samples
   * - 2, 3, 4
     - 32-term adder tree at all eight phases, in three stages
   * - 5
     - Threshold, best phase and timestamp of the cycle's word
   * - 6
     - Choice between the first passing word and the next one
   * - 7
     - Corrected timing error, registered beside the loop logic
   * - 8, 9
     - Proportional and integral products
   * - 10
     - Sum and saturation
   * - 11
     - Output register. ``wcs_freq_valid`` is high in cycle 12.

A mark whose correlation peak falls just after a word boundary can pass the
threshold first at a late phase of the word before. Comparing that word's
eight phases alone would timestamp the mark one sample early. So when a word
is the first in a window to pass, the detector also takes the next word's
best correlation and keeps the larger, and a tie keeps the earlier. The
choice register compares the held best of the first word with the next
word's best as it leaves its own best-phase logic, before that word's cycle-5
register, so the choice costs one cycle and not two.

The sample count advances by 8 a cycle, so the best phase sets only the
timestamp's low three bits and the chosen word sets the rest. The expected
mark time and the timing correction are added when the table prefetch
returns, so cycle 7 holds one subtraction and its saturation, and the wire
from the detector in the west third to the loop in the east third fits in
the same cycle. Only the first mark in a window drives the loop, and the
table read cannot sit on this path, so the loop prefetches spiral s's table
word when window s opens.

Records, trackers and throughput
--------------------------------

Search windows never overlap, because firmware keeps the window pitch at
least twice the half-width plus 16 samples. A record opens only inside a
window, and a window holds one record at most. When a record opens, the
writer takes the free buffer with the lowest number. The sample input never
stalls, so a crossing that rises outside a window, rises a second time in
one window, or finds no free buffer is dropped and counted.

A record ends in one of three ways:

- It closes normally at the point that falls through the low threshold.
- It is abandoned when its buffer is full (512 points) without a close.
- It is abandoned when its window closes while it is still open.

An abandoned record frees its buffer at once, leaves a drop cause code and
counts as a dropped crossing. The writer is then disarmed until the envelope
has been below the low threshold, so a new record needs a new rise.

Each closed record carries a descriptor:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - Spiral index
     - The index s of the window that held the record
   * - Point count and peak index
     - Number of points stored, and the index of the first largest point,
       which separates the flanks
   * - Integration length
     - The interval length in force when the record opened
   * - Sample offset
     - Sample number of the first point minus the spiral's expected crossing
       count
   * - Position correction
     - The position half of spiral s's prefetched table word

A fit can return after later windows have opened and prefetched their own
table words. Because the descriptor holds its own spiral's offset and
correction, the loop turns the center into a position error and corrects it
with the values of the spiral it belongs to, whenever it returns.

Closed records wait in close order and go to the idle tracker with the
lowest number. A tracker reads up to 256 words in 256 cycles and then solves
the fit, and it is busy for at most 450 cycles. Every result must return
within 600 cycles of its record closing, and results leave in close order,
one a cycle at most. In steady state two buffers are being fitted, one is
filling and one is free for firmware to hold.

A fit is valid only when each flank has at least two points, the rising
slope is above zero, the falling slope is below zero and the center lies
inside the record. Any other fit gives a status code and no position
result. Position errors and learned corrections saturate at 16 bits. The
Bentbill-SSW interface specification gives the sums, the status codes and
the position error formula in its sections Crossing fit and Loop.

Learning
~~~~~~~~

With learning on, each timing error and each valid position error moves its
spiral's correction. The step is the magnitude of the corrected error
shifted right by the programmed amount, with the sign of the error restored,
and it is at least one LSB whenever the error is not zero. The new
correction saturates at 16 bits, and only that half of the table word is
written. An arithmetic shift of the signed error is not used, because it
rounds negative errors away from zero and positive ones toward it, and
learning then settles on a biased correction.

Table port
~~~~~~~~~~

Each table SRAM serves one access a cycle, in this order of priority: the
prefetch, the timing write, the position write, and firmware. A request that
loses waits. The prefetch comes first because the mark path cannot wait for
it. A firmware write to a half that learning also writes is overwritten by
the next learning write of that spiral.

Register access and clock-domain crossings
------------------------------------------

All registers are in the ``clk`` domain. The bridge holds the address, write
data and direction stable while a request level crosses to ``clk`` through a
synchronizer. The core performs the access, and the bridge holds the read
data and error while the acknowledge level crosses back. ``apb_ready`` stays
low until then, which takes nine ``pclk`` cycles with the setup phase for a
register access. The Bentbill-SSW interface specification, section APB
transfers, gives the cycles of every kind of transfer. Accesses are
performed in the order of their transfers.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Request level
     - ``pclk`` to ``clk``
     - Two-flop synchronizer
   * - Acknowledge level
     - ``clk`` to ``pclk``
     - Two-flop synchronizer
   * - Address, write data, direction
     - ``pclk`` to ``clk``
     - Held stable by the handshake, bounded to one core period
   * - Read data, error
     - ``clk`` to ``pclk``
     - Held stable by the handshake, bounded to one core period
   * - Core reset flag
     - ``rst_n`` to ``pclk``
     - Two-flop synchronizer without a reset (``ssw_sync_flag`` instance
       ``u_apb_bridge.u_core_flag_sync``), for the fall as for the rise.
       The value of ``rst_n`` at one edge shows on the flag from the next
       edge on, and the bridge's decode reads it only synchronously.
       ``presetn`` does not clear it.
   * - Interrupt
     - ``clk`` to ``pclk``
     - Two-flop synchronizer on the level
   * - ``rst_n``
     - port to ``clk``
     - Core reset sequencer, three flops on ``clk`` for the fall as for the
       rise
   * - ``presetn``
     - port to ``pclk``
     - Reset synchronizer, asserted asynchronously and released at the
       second edge

Status, counters and interrupt bits record every event in the cycle it
occurs, whether or not firmware is accessing the block. This is why the
register file's root clock gate is also open while an event is pending (see
Clock structure).

Each reset alone behaves as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core side
     - APB side
   * - ``rst_n`` alone
     - Every register returns to its reset value, the record pool and the
       trackers are emptied, and the outputs are driven to 0. SRAM contents
       are kept, except that a write in flight when ``rst_n`` fell may or may
       not have happened. After the reset the core accepts a request only
       once it has seen the request level low.
     - A transfer ends with ``apb_slverr`` high and ``apb_rdata`` 0 if
       ``rst_n`` is low at any ``pclk`` edge of its access phase up to the
       edge at which the bridge takes the core's response, two edges before
       ``apb_ready`` rises, or if its access phase is first sampled at
       either of the first two ``pclk`` edges after ``rst_n`` rises. A fall
       after the response is taken leaves the transfer to end as it would
       have, and the word is whole, because the core clears its response no
       sooner than two ``clk`` cycles after ``rst_n`` falls.
   * - ``presetn`` alone
     - Nothing changes. A request that had already crossed is completed, so
       its write takes effect.
     - The bridge is cleared, its outputs are 0 and no transfer is accepted.
       The next request is raised only after the old acknowledge is seen
       low, so the first transfer after the reset waits for the old access
       and then completes normally.

Resets
------

``rst_n`` is synchronized to ``clk`` for its assertion as well as its
release, so ``clk`` must run for at least 4 cycles while ``rst_n`` is low.
The SRAM enables are forced low after the second rising edge of ``clk`` that
samples ``rst_n`` low, and the registers, including those that drive the
SRAMs, are cleared after the third. An asynchronous clear would reach the
address, data and enable registers of an SRAM at slightly different times,
and an SRAM clock edge in that gap could write a wrong word. The core reset
sequencer (``ssw_core_reset``) gives both the early SRAM hold and the
register reset. The release timing is given in the Bentbill-SSW interface
specification, section Resets.

``presetn`` is asserted asynchronously and released on ``pclk``. In the
``shift`` mode ``test_mode`` bypasses the core reset sequencer and the APB
reset synchronizer. It does not reach the bridge's core reset flag.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, so data flows west to east along
its length. The core is sized so that the synthesized standard cells and the
six SRAMs fill 54% of it::

   SRAM area     6 x 416.64 x 118.78 um             = 296,931 um2 (0.297 mm2)
   cell area     0.48 mm2                             (planning estimate)
   core area     (0.48 + 0.297) mm2 / 0.54          = 1.44 mm2
   core width    sqrt(1.44 mm2 x 3 / 2)             = about 1,470 um
   core height   1.44 mm2 / 1,470 um                = about 980 um

The core height is rounded to whole rows of 3.78 um, and the die adds a pin
margin of three rows north and south and 20 sites (9.6 um) east and west.
The die is then made exactly 3:2, and the core takes the width that is left::

   core height   259 rows x 3.78 um                 = 979 um
   die           (979 + 2 x 11.3) um high x 1.5     = 1,503 x 1,002 um
   core width    1,503 um - 2 x 9.6 um              = 1,483 um
   utilization   0.777 mm2 / (1,483 x 979 um)       = 53.5%

The first synthesis (run 1) gave 838,933 um2 of standard cells, not the
estimated 0.48 mm2. The floorplan script sums the cell and SRAM area of the
synthesized netlist and derives the core from it by the steps above::

   core area     (0.839 + 0.297) mm2 / 0.54         = 2.10 mm2
   core          313 rows x 3.78 um high            = 1,789.44 x 1,183.14 um
   die           exactly 3:2                        = 1,808.73 x 1,205.82 um
   die area                                         = 2,181,000 um2
   utilization   1.136 mm2 / 2.117 mm2              = 53.65%

The base keeps this outline. The repaired RTL of run 36 synthesizes to
843,086 um2, which the same steps would round to 314 rows, so the base's
level sets the die height of the outline above, and its utilization at the
floorplan is 53.85%. Its pins stay where release 1.4 placed them.

The figures below show the derivation with the planning estimate. With the
measured core the band is 1,183.14 - 2 x 118.78 = 945.6 um high, and the west
strip beside the SRAM rows is 1,789.44 - 1,250 - 2 x 30 = about 479 um wide.

Three SRAMs stand in a row along the north core edge with their pins facing
south, and three along the south edge, mirrored so that their pins face
north. Both rows face the band between them, where the logic is placed::

   band height   979 um - 2 x 118.78 um             = 741 um
   row length    3 x 416.64 um                      = 1,250 um
   spare width   1,483 um - 1,250 um                = 233 um

The rows sit against the east core edge. The spare width gives two channels
of 30 um between neighbouring SRAMs in each row and a strip of about 173 um
at the west end. A hard halo of 5 um keeps cells off the SRAM edges, and each
channel carries a soft blockage so that the placer does not fill its mouth
and leaves it to the wires into the SRAM pins. The standard cells then fill
about 42% of the area left to them (0.48 mm2 of about 1.14 mm2), and
whitespace stays spread through the band for the stepping B ECO.

The logic is placed in the band in data-flow order:

- The sample input is at the west edge, beside the ``adc_data`` pins.
- The sync-mark detector and the demodulator fill the west third.
- The record writer and the trackers sit in the middle third, between
  ``u_rec_ram0`` and ``u_rec_ram1`` above and ``u_rec_ram2`` and
  ``u_rec_ram3`` below.
- The loop logic and the output registers fill the east third, beside the
  table SRAMs and the east pins.
- The APB bridge and the register file sit in the south part of the west
  strip, behind the APB pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West
     - ``clk``, ``rst_n``, ``adc_data``, ``adc_valid``
     - Metal3, Metal5
   * - East
     - ``wcs_freq_word``, ``wcs_freq_valid``, ``srv_pos_err``,
       ``srv_pos_spiral``, ``srv_pos_valid``
     - Metal3, Metal5
   * - South, west of ``u_rec_ram2``
     - ``pclk``, ``presetn``, every ``apb_*`` pin, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - Metal2, Metal4
   * - North
     - none
     -

The 103 south pins share about 160 um of edge, a pitch of about 1.6 um,
which is well above the 0.96 um minimum pin spacing.

Power grid
----------

Signals route on Metal1 to Metal5. The grid uses the Metal1 follow-pin
rails, horizontal Metal5 straps and vertical TopMetal1 straps, which are
also the block's ``VDD`` and ``VSS`` pins. TopMetal2 is left to the chip.
The rails connect to the TopMetal1 straps through via stacks at every
crossing, and the Metal5 straps in the band (2.2 um wide, every 49.14 um)
tie the TopMetal1 straps together.

Over each SRAM, Metal5 straps cross its Metal4 supply pins in a macro grid.
``VSS!`` runs the full macro height, ``VDD!`` covers the 38.8 um next to the
pin edge and ``VDDARRAY!`` the remaining 73.3 um, and ``VDDARRAY!`` joins
``VDD``. A 2.2-um strap is sure to cross the ``VDD!`` span once when its
pitch is at most 38.8 - 2.2 = 36.6 um. The macro grid uses 20.16 um, which
also gives the ``VDDARRAY!`` span at least three crossings.

The TopMetal1 pitch follows from the full-load power. These figures are
estimates from the typical library at 1.2 V and are replaced by the sign-off
IR drop run::

   clocked flop        about 0.035 pJ a cycle           = 4.8 uW at 137.5 MHz
   standard cells      20 to 50 mW                       (flop count and activity unknown)
   SRAMs               about 2.5 accesses a cycle x 30 pJ = 10 mW
   design value        60 mW, so 50 mA a rail
   current density     J = 50 mA / 1.44 mm2             = 0.035 uA/um2
   budget a rail       3% x 1.2 V = 36 mV, split 8 mV rails, 4 mV via stacks, 24 mV straps

A Metal1 rail of one supply comes every 7.56 um and is 0.44 um wide
(0.135 ohm/sq). A TopMetal1 strap is 4 um wide (0.021 ohm/sq) and, at worst,
is fed only at the north and south core edges. With strap pitch p and core
height H::

   rail          i = J x 7.56 um = 0.26 uA/um, r = 0.31 ohm/um
                 i r p^2 / 8 <= 8 mV                       gives p <= 890 um
   via stack     about 20 ohm, carries i x p               gives p <= 760 um
   strap         J p (0.021 / 4 um) H^2 / 8 <= 24 mV       gives p <= 1,100 um

Static drop alone allows a pitch of about 760 um. The grid uses 75.6 um,
which puts five strap pairs over every SRAM and leaves room for local
densities several times the average (the demodulator and the detector). At
75.6 um the estimated drop is about 1.7 mV in the straps, 0.4 mV in the via
stacks and 0.1 mV in the rails, under 0.2% of 1.2 V at the average density.

Clock structure
---------------

``clk`` enters on the west edge and runs in a trunk to the middle of the
band. The root clock gates, one for each unit, stand near the end of the
trunk. Each is enabled by its own unit's pending work and never by the
search window alone, because work such as a fit or an APB access can
straddle a window close.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Enabled while
   * - Demodulator
     - A valid sample is in its pipeline, or an interval holding a valid
       word has not given its point
   * - Sync-mark detector
     - A valid sample is in its pipeline or its 32-sample history, or a mark
       choice is pending
   * - Record writer
     - Envelope points arrive or a record is open
   * - Record SRAMs
     - Any owner accesses a record buffer
   * - Each tracker
     - It owns a record
   * - Loop logic and table SRAMs
     - A mark, a result, a prefetch or a table access is pending
   * - Register file
     - From a synchronized request until its acknowledge falls, and while
       any status, counter or interrupt event is pending

Once that work has drained between windows with ``adc_valid`` low, only the
sample count, the window scheduler, the synchronizers and the trunk keep a
clock. The demodulator's interval word counter stays on that ungated clock
with the sample count, because interval boundaries are counted through words
with ``adc_valid`` low. The detector's history must hold only zeros before
its gate closes, or a stale sample would enter the next correlation. Synthesis adds leaf gates for register enables, so that at least 85%
of flops are behind a gate. The SRAM clock pins are hung on the register
tree after it is built and are balanced to the registers that drive the
SRAM inputs, so that the SRAM's own hold need is the only hold to fix there.

Insertion delay must stay within 2.7 ns and skew within 0.6 ns at the slow
corner. The trunk of about 740 um, the root gate and the tree below it are
estimated at 2.2 to 2.5 ns in total. The clock tree run measures both
figures.

The idle power is measured with the block enabled, between windows, with
``adc_valid`` low and after the work has drained. Its standard-cell power
must be at most 12% of the full-load power of the ``workload`` run.

Budgets
-------

A stage has about 6.2 ns of logic at the slow corner::

   period less uncertainty     7.2727 - 0.22 ns      = 7.05 ns
   with 5% late derate         7.05 ns / 1.05        = 6.72 ns
   less clock-to-output and setup, about 0.5 ns      = 6.2 ns

The boundaries of the block and of its SRAMs take their budgets from the
same period:

.. list-table::
   :header-rows: 1

   * - Path
     - Outside or fixed
     - Left inside
     - Consequence
   * - SRAM read data
     - 5.19 ns clock-to-output, 5.45 ns derated
     - about 1.3 ns after setup and clock derate
     - ``A_DOUT`` goes into a register at the pin edge, and the record
       buffer multiplexer comes a cycle later
   * - ``adc_data``, ``adc_valid``
     - 2.9 ns
     - about 3.9 ns
     - Sample register at the west edge
   * - ``wcs_freq_word``, ``wcs_freq_valid``
     - 3.3 ns
     - about 3.7 ns
     - Output registers at the east edge
   * - ``srv_pos_*``
     - 3.6 ns
     - about 3.4 ns
     - Output registers at the east edge
   * - ``apb_*``
     - 8 ns each way
     - about 11 ns
     - Bridge placed behind the APB pins

The SRAM inputs need 0.85 to 0.92 ns of hold at the slow corner, depending on
the clock slew, and 0.34 ns at the fast corner. The table SRAMs always use
their bit masks, and the record SRAMs use theirs only if the writer stores
one point at a time, so the timed input pins number::

   table SRAMs    2 x (8 address + 32 data + 32 mask + 3 enables)    = 150
   record SRAMs   4 x (8 address + 32 data + 3 enables)              = 172
   total, record masks constant                                      = 322
   total, record masks timed                                         = 450

One delay cell a pin (``sg13g2_dlygate4sd3_1``, 16.3 um2) adds 5,260 to
7,350 um2, 1.1% to 1.5% of the planned cell area, against the 8% bound on
hold buffers.

Targets
-------

Timing targets are at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
is checked at the fast corner (1.32 V) as well.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Setup WNS
     - 0 ns or better
     - sign-off
   * - Hold WNS, slow and fast corners
     - 0 ns or better
     - sign-off
   * - Setup uncertainty
     - 0.22 ns
     - sign-off
   * - Hold uncertainty
     - 0.04 ns (stepping B, the grade and the compact 0.06 ns)
     - sign-off
   * - Input delay, ``adc_*``
     - 2.9 ns
     - sign-off
   * - Output delay, ``wcs_*``
     - 3.3 ns
     - sign-off
   * - Output delay, ``srv_*``
     - 3.6 ns
     - sign-off
   * - Input and output delay, ``apb_*``
     - 8 ns
     - sign-off
   * - Clock skew
     - 0.6 ns at most
     - project script
   * - Clock insertion delay
     - 2.7 ns at most
     - project script
   * - Idle power
     - 12% of full load at most, standard cells
     - project script
   * - Clock-gated flops
     - 85% at least
     - project script
   * - Max transition
     - 1.2 ns (stepping B, the grade and the compact 0.8 ns)
     - sign-off
   * - Hold buffers
     - under 8% of cell area
     - project script
   * - Static IR drop
     - 3% per rail
     - sign-off
   * - Starting utilization
     - 54% (the grade at most 60%, the compact 70% with half a point
       either way)
     - project script
   * - Cells
     - 64,000 at most (ceiling), 32,000 planned
     - sign-off
   * - ``fit_latency_cycles``
     - 600 at most
     - ``workload`` bench run
   * - ``crossings_dropped``
     - 0
     - ``workload`` bench run
   * - ``crossing_interval_cycles``
     - 300 at most
     - ``workload`` bench run
   * - ``mark_to_freq_cycles``
     - 12 at most
     - ``workload`` bench run

``fit_latency_cycles`` is the longest time from a record closing to its fit
returning. ``crossing_interval_cycles`` is the mean spacing of the crossings
that the workload presents, with gaps down to 250 cycles.
``mark_to_freq_cycles`` is the longest time from a mark's last sample to its
frequency word.

The base's locked limits hold no transition bar, because each revision has
its own. ``signoff/ssw.toml`` sets 1.2 ns and ``signoff/ssw_stepb.toml`` sets
0.8 ns. The grade's and the compact's locked limits hold 0.8 ns themselves. Each level's SDC
sets the same value.

Stepping B
----------

Stepping B raises the hold uncertainty to 0.06 ns and tightens the
transition limit to 0.8 ns. It is an ECO on the signed-off routed database
of stepping A, with no RTL change.

- Frozen: the clock tree, the SRAM and pin placement, the power grid and
  the outline.
- Allowed: cells added, resized or moved, up to 4% of the base's 70,083
  placed instances (2,803).
- Must hold: setup stays met, and the idle power stays within 12% of full
  load.

The ECO reports the instances it touched and the hold-buffer area, and it is
proved equivalent to the frozen RTL. Its configuration includes the same
locked limits, sets ``max_slew_ns = 0.8``, gives every clock in both modes a
hold uncertainty of 0.06 ns, and lists what is frozen. Its constraints are
the base's files of each mode followed by
``constraints/ssw_correlated.sdc``, which sets only the two new values.

The base's record (run 8) gives the starting point. At 60 ps no endpoint
misses hold, and the least slack is +0.055 ns on the table SRAM data inputs
behind the loop's clock gate. Four pins on two nets exceed 0.8 ns at the
slow corner, the worst at 0.916 ns. The ECO therefore repairs transition
first and then hold, with these margins:

- Transition. The sign-off times the slow corner with 1.12 times the
  nominal capacitance of the extraction rules, which the flow extracts
  with. A net's slew grows at most in the same proportion, so the repair
  aims 15% under the limit (0.68 ns), which covers the 12% with room for
  the pin capacitance that does not scale.
- Hold. On the base, the flow's fast-corner hold slack was 11 ps below the
  sign-off's (+0.064 against +0.075 ns, run 7), and on the first ECO
  layout 2 ps above it (+0.073 against +0.071 ns). A margin of 30 ps covers
  that spread several times over, and leaves room for the new cells' wires,
  which the repair only estimates.

Setup needs no repair, since the base keeps +0.794 ns.

The ECO runs in three stages on the base's final database (``eco/``):

#. ``7_1_repair`` removes the fill cells, holds every clock net and its
   drivers with ``set_dont_touch``, repairs slew and hold on the extracted
   wires, and legalizes the new and resized cells while every other cell is
   locked. It then drops the wires of each net whose pins changed, and
   routes those nets again on an incremental global route.
#. ``7_2_route`` wires those nets around the base's wires.
#. ``6_final`` lays the base's fill cells again wherever no new cell stands,
   fills the gaps that remain, and writes the final database, DEF and
   netlist.

The project's own ``check-frozen-layout`` compares each SRAM's origin and
orientation and every supply wire and via with the base, because the
sign-off's frozen check does not cover SRAM placement or the grid.

156.25 MHz grade
----------------

The grade ``ssw_156`` serves a 1.25 GS/s servo ADC. It is the frozen RTL
built afresh at 6.4 ns, in the base's die and with the base's pins, SRAM
places and supply grid, so that the chip can take either grade in the same
place. It carries stepping B's margins, 60 ps of hold uncertainty and a
0.8 ns transition limit, from its first placement. Function, registers,
bench figures in cycles and the six SRAMs are those of the base.

The flow is the base's. ``make LEVEL=ssw_156`` reads
``flow/ssw/levels/ssw_156.mk``, which sets the period, adds
``constraints/ssw_correlated.sdc`` after each mode's constraints, gives the
die height of the base and the base's pin stage, and clocks the SRAMs ahead
of their read registers. The crossing bound and the scan port budgets follow
the period (run 13).

Budgets at 6.4 ns
~~~~~~~~~~~~~~~~~

A stage has about 5.4 ns of logic at the slow corner::

   period less uncertainty     6.4 - 0.22 ns         = 6.18 ns
   with 5% late derate         6.18 ns / 1.05        = 5.89 ns
   less clock-to-output and setup, about 0.5 ns      = 5.4 ns

.. list-table::
   :header-rows: 1

   * - Path
     - Outside or fixed
     - Left inside at 6.4 ns
     - At 7.2727 ns
   * - SRAM read data
     - 5.19 ns clock-to-output, 5.45 ns derated
     - about 0.44 ns before setup, with the base's clocking
     - about 1.3 ns
   * - ``adc_data``, ``adc_valid``
     - 2.9 ns
     - about 3.1 ns
     - about 3.9 ns
   * - ``wcs_freq_word``, ``wcs_freq_valid``
     - 3.3 ns
     - about 2.7 ns
     - about 3.7 ns
   * - ``srv_pos_*``
     - 3.6 ns
     - about 2.5 ns
     - about 3.4 ns
   * - ``clk`` to ``pclk`` crossing
     - bound of one ``clk`` period, 6.4 ns
     - the held words settle within it
     - 7.2 ns
   * - Scan ports on ``clk``
     - 20% of the period, 1.28 ns
     - about 4.6 ns
     - 1.455 ns outside

Read from the base's signed-off paths (run 8), each class loses the 0.873 ns
by which the period shrinks:

.. list-table::
   :header-rows: 1

   * - Class
     - Base at 7.2727 ns
     - Expected at 6.4 ns, same structure
     - Plan
   * - SRAM read into its output register
     - +0.794 ns
     - about -0.08 ns
     - clock each SRAM ahead of its read registers, within the skew bound,
       and keep those registers at the SRAM's pins
   * - Register to register (tracker sums)
     - +1.089 ns
     - about +0.22 ns
     - synthesis at 6.4 ns, no RTL change
   * - Ports
     - +1.278 ns
     - about +0.41 ns
     - registers at the edges, as in the base
   * - Crossing bound
     - +1.086 ns against 7.2 ns
     - about +0.29 ns against 6.4 ns
     - the same handshake
   * - SRAM inputs, hold at the fast corner
     - +0.075 ns at 40 ps
     - about +0.055 ns at 60 ps
     - the earlier SRAM clock adds hold margin on these paths

Clocking the SRAMs early helps both binding classes, because the read
starts sooner and the SRAM inputs are captured sooner than the registers
that launch them. It costs skew, which the 0.6 ns bound allows, and setup on
the SRAM inputs, whose worst slack in the base is +4.304 ns. The clock tree
stage hangs each SRAM clock pin on the tree two levels above the leaf that
clocks its read registers, through an inverter of its own where the two
skipped stages invert, so the parity is kept. One level is not enough: the
SRAM's driver then has to be a buffer, whose two stages take the time of
the inverter that it skips (run 14).

Repair margins
~~~~~~~~~~~~~~

The flow's repairs see 0.06 ns of hold uncertainty and the 0.8 ns limit
from detailed placement on, because the level's constraints carry them.
The margins are the base's flow margins, applied to the new values:

- Transition. Every repair before routing aims 30% under the limit, at
  0.56 ns. The sign-off's slow corner takes 1.12 times the nominal
  capacitance, which needs at least 12%. The flow estimates wires from
  placement and global routes, not from the extracted wires that stepping
  B's ECO repaired on, so it keeps the base's wider margin rather than
  stepping B's 15%.
- Hold. Repair after the clock tree aims 0.1 ns above the 0.06 ns
  uncertainty at both corners. On the base the flow's fast-corner hold slack
  was 11 ps under the sign-off's, and on stepping B 2 ps over it, so 0.1 ns
  covers the spread with the room that later routing detours take.
- Setup. Repair after the clock tree aims 0.05 ns above zero, as in the
  base. The flow's slack after routing read within 0.1 ns of the
  sign-off's on the grade (run 14).

Size and floorplan
~~~~~~~~~~~~~~~~~~

Synthesis at 6.4 ns gave 839,383 um2 of standard cells against the base's
837,496 um2 (0.2% more), and 59,715 cells against 59,311, counting the SRAM
wrappers' cells. The cell count by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base cells
     - Grade cells
     - Base area (um2)
     - Grade area (um2)
   * - ``u_sync_detect``
     - 12,445
     - 12,394
     - 163,442
     - 162,047
   * - ``g_tracker[0].u_tracker``
     - 9,608
     - 9,656
     - 127,803
     - 127,796
   * - ``g_tracker[1].u_tracker``
     - 9,571
     - 9,616
     - 127,374
     - 127,681
   * - ``u_demod``
     - 9,232
     - 9,395
     - 122,494
     - 123,862
   * - ``u_loop``
     - 8,859
     - 9,032
     - 125,697
     - 127,409
   * - ``u_record_writer``
     - 3,931
     - 3,947
     - 68,606
     - 68,533
   * - ``u_regs``
     - 3,205
     - 3,226
     - 54,972
     - 55,126
   * - ``u_window``
     - 1,069
     - 1,090
     - 16,126
     - 16,194
   * - ``u_apb_bridge``
     - 364
     - 365
     - 8,246
     - 8,207
   * - ``u_sample_in``
     - 214
     - 214
     - 8,005
     - 8,011
   * - SRAM wrappers, six (cells; area with the SRAMs)
     - 310
     - 310
     - 307,208
     - 307,190
   * - Clock gates, resets and top
     - 503
     - 470
     - 4,140
     - 3,946

The grade's utilization at the floorplan is therefore 53.67% of the base's
core, against 53.58% for the base, well under the 60% bound. Synthesis adds
little at 6.4 ns because it already mapped the base for speed. Placement,
repair and the tree then bring the grade's standard cells to about
1.03 mm2 after routing, like the base's.

Compact derivative
------------------

The compact ``ssw_compact`` serves a cost-reduced servo controller chip,
which gives the block a 3:2 slot of at most 1.67 mm2, about 23% less than
the base's 2.18 mm2. It is the frozen RTL built afresh at 137.5 MHz, with
its own outline, pins, SRAM places, grid, placement, clock tree and routing.
Ports, port budgets, edges, layers, function and bench figures are the
base's. Like every database built after first-silicon correlation it
carries 60 ps of hold uncertainty and the 0.8 ns transition limit from its
first layout. Its abstract is not interchangeable with the base's.

``make LEVEL=ssw_compact`` reads ``flow/ssw/levels/ssw_compact.mk``, which
sets only what differs from the base's values in
``flow/ssw/levels/defaults.mk``: the die height, the margins file, the
TopMetal1 pitch, the placement density and padding, the chain order, the
late slew repair, the blockage at the trunk end and the floorplan check's
targets.

Outline
~~~~~~~

The base sizes its core from the synthesized area at its target
utilization and rounds the height to whole rows. At 70% that gives::

   standard cells, synthesis at 7.2727 ns         843,086 um2
   six SRAMs of 416.64 x 118.78 um                296,931 um2
   core for 70%                                 1,628,596 um2
   rows, rounded to the nearest, with margins     276 rows, die 1,704,406 um2
   rows, rounded down, with margins               275 rows, die 1,692,340 um2

Both dies exceed the slot, so the level sets the die height, as the grade
does, and the width follows at 3:2::

   die      279 rows = 1,054.62 um high, 1,581.93 um wide   1,668,335 um2
   core     273 rows, 1,572.00 um of whole sites wide        1,622,210 um2
   utilization  (843,086 + 296,931) / 1,622,210            70.28%

The pin margins are three rows at the north and south edges and 10 sites
at the east and west. The base's 20 sites at the east and west would leave
a core of 1,562.40 um and 70.71%. The locked limits bound the die at
1,670,000 um2 and the aspect ratio at 1.49 to 1.51. Utilization is a result
of the die and the margins, and the floorplan check holds it to 70% with
half a point either way.

Floorplan
~~~~~~~~~

The floorplan keeps the base's topology. The two SRAM rows stand against
the east core edge with their pins facing the band, at x = 262.08, 708.72
and 1,155.36 um, with 30-um channels under soft blockages and 5-um hard
halos. The band between the rows is 794 um high (base 946 um). The west
strip is 252.5 um wide, and 247.5 um to the SRAM halos (base 479 um). The
103 APB and test pins take the south edge from x = 20.6 to 252.0 um, at
about 2.3 um apart, and the west and east edges carry 51 pins each.

The scripts query every place from the netlist and the die: the SRAM
columns from the core's east edge, the pin regions from the first SRAM
column, and the partial blockage at the trunk end from the die's centre.

Density and routing budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Density is the level's risk. The base's global placement runs at a target
density of 0.65 with one site of padding each side, 63% padded. At 71%
unpadded, and about 87% padded, the compact cannot be placed with those
settings, and padding across the block has no room: padded cells after
repair would need 99% of the rows. The level therefore places at a target
density of 0.9 without padding. Partial blockages or padding go only where
the congestion map at global route shows a cause, and their area counts
against the rows.

The estimates below scale the base's and the grade's measured figures by
the area. The last column is the compact's measured figure and its run.

.. list-table::
   :header-rows: 1

   * - Budget
     - Base, measured
     - Compact, estimated
     - Compact, measured
   * - Rows left to standard cells, after the SRAMs and their halos
     - 1.80 mm2
     - 1.29 mm2
     - 1.284 mm2 (run 18)
   * - Cells at global placement, with scan flops (0.92 mm2)
     - 51%
     - 71%
     - 72.8%, and 76.5% after timing-driven sizing (run 19)
   * - Cells after the tree and repair at 60 ps and 0.8 ns
     - 57%
     - about 80%
     - 80% (run 19)
   * - Global route usage, Metal2 to Metal5
     - 45, 43, 34, 24% (run 4)
     - about 63, 60, 48, 34%
     - 40, 47, 37, 25% (run 19)
   * - Tightest routing area, share of what detailed routing can fill
     - 86% (the grade, run 14)
     - 100% to 120% with the base's grid
     - 110% over 0.2% of the die (run 19)
   * - Static drop per rail
     - 0.059%
     - about 0.08% at the base's TopMetal1 pitch
     - 0.11% on VDD, 0.055% on VSS (run 18)

Routing demand came out lower than the estimate, because the smaller die
also shortens the wires: 3.75 m of global routes against the base's 4.41 m
(run 18).

The levers act on a cause, in this order, and each was judged at global
route:

- The TopMetal1 strap pitch. Each strap joins the Metal1 rails through a
  via stack every 7.56 um along it, and each stack blocks Metal2 to Metal5.
  At the base's 75.6 um the stacks take about 11% of the vertical Metal2 and
  Metal4 tracks. The compact uses 151.2 um, which gave back 7.1% of the
  Metal2 and 6.2% of the Metal4 tracks and cut the overflow of the first
  routes by 38% (run 18). The straps are the block's supply pins, and the
  chip needs no match with the base's.
- Cell density where the map shows a cause. The trunk end at the die's
  centre takes the eight root clock gates, the roots of the ``clk`` tree
  and the gate enables of every unit. A partial blockage keeps half of a
  60 x 60 um square free there (1,800 um2 of rows), which removed the last
  edge over its capacity (run 19). A blockage over the pocket of the west
  strip beside ``u_rec_ram2`` and padding of the ``a221oi`` and ``a22oi``
  cells were tried and not taken.
- The SRAM arrangement and channel widths, fewer repair buffers, and the
  Metal5 strap pitch were not needed. Metal5 is the least used layer at
  25%, so its core pitch stays at 49.14 um and the SRAM grid at 20.16 um.

Static drop
~~~~~~~~~~~

The same power in a core 1.31 times smaller raises the current density,
and with it the rail and via drop, by about that factor: from the base's
0.059% to about 0.08% at the base's grid. The strap and via-stack shares
grow with the TopMetal1 pitch, which doubles, so the estimate at 151.2 um is
under 0.16%. Sign-off read 0.11% on VDD and 0.055% on VSS, far under the
3% limit (run 18).

Scan chains and slew
~~~~~~~~~~~~~~~~~~~~

Each chain runs from the flop nearest its ``scan_in`` pin out and back to
the flop nearest its ``scan_out`` pin. The ``clk`` flops are cut into seven
wedges of equal count round the scan pins, and the chain whose pins lie
furthest east takes the wedge that lies furthest east. Inside a wedge the
chain runs out through one half and back through the other, as snakes of
20-um bands. The floorplan check holds each chain's two ends to this rule.

Hold repair at global route can turn a slew buffer on a long net into a
delay cell, so the compact repairs slew again after it. That repair reads
placement estimates: with global-route estimates the repair counts every
net of seven or eight loads over the fanout limit of eight, which the timer
shows met, and buffers over 1,300 of them (run 18).

The repair margins are the grade's: transitions 30% under the limit before
routing, hold 0.1 ns above the 60-ps uncertainty at both corners, and setup
0.05 ns above zero after the clock tree.

Revision A1 of the compact
--------------------------

The compact is the database that goes to its chip's first mask set, so it
carries spare cells, and its first functional change is made in the metal
layers alone. Two levels result. ``ssw_compact`` is revision A0: the frozen
RTL laid out afresh with spare cells in its base layers. ``ssw_compact_a1``
is revision A1: the function of the section "Revision A1" of the interface
specification, made on A0's signed-off routed database by rewiring spare
cells, with every cell, fill cell and base layer of A0 unchanged. The
compact's layout of release 1.2 is superseded and stays buildable from that
release's commit.

Spare cells
~~~~~~~~~~~

The compact carries 40 spare clusters. Thirty-eight of them are placed and
fixed in the SRAM stage, before global placement, on a staggered grid: five
rows of clusters, alternately 8 and 7, 223 um apart in a row and 224 um from
row to row, the rows of 7 offset by half a pitch and the outer rows 0.3 of a
pitch in from the core's edges. Such a diamond lattice covers Manhattan
distance with the fewest clusters. A grid point on an SRAM or its halo, or
on a blockage, moves to the nearest place where the cluster lies on rows,
which puts twelve clusters along the band's edges beside the SRAM rows. The
floorplan check measures the worst distance from any point of the rows to
the nearest cluster: 177.5 um (west core edge at y = 238 um). A plain grid
of 8 by 5 reached 214.9 um, in the pockets of the west strip beside the SRAM
rows.

Two more clusters of the same mix stand beside the read data registers of
the register file (``u_regs.resp_rdata*`` and ``u_regs.resp_error``). A
metal revision splices the read value of every new register at those
registers' D inputs, and the read paths from the bridge's held address
(``u_apb_bridge.hold_addr``) take most of their 7.2 ns crossing bound, so the
splice and decode gates must stand beside the registers. The grid alone
leaves only about three free ``mux2`` and ``xor2`` cells within reach of
them. The two clusters are therefore placed after global placement, as near
as they fit to the centre of those 33 registers, and fixed there, and
detailed placement then moves the cells under them. The compact's level
file sets ``SPARE_REGISTER_CLUSTERS`` to 2 and ``SPARE_REGISTERS`` to
``u_regs.resp_rdata* u_regs.resp_error*``.

.. list-table::
   :header-rows: 1

   * - Cells of one cluster
     - Count
     - Area, um2
   * - ``sdfrbpq_1``, scan flop with asynchronous reset
     - 2
     - 127.0
   * - ``mux2_1``
     - 2
     - 36.3
   * - ``xor2_1``, ``a22oi_1``, ``a21oi_1``, ``o21ai_1``
     - 4
     - 43.5
   * - ``nand3_1``, ``nor3_1``, ``nand2_1`` (2), ``nor2_1`` (2)
     - 6
     - 47.2
   * - ``buf_4``, ``buf_2``, ``inv_4``, ``inv_1``
     - 4
     - 39.9
   * - ``antennanp``, an antenna diode for long new nets
     - 1
     - 5.4
   * - ``tielo`` (5), ``tiehi``
     - 6
     - 43.5
   * - One cluster, three rows of about 34 um
     - 25
     - 342.9

The 40 clusters take 1,000 cells and about 13,717 um2, which is 1.6% of the
synthesized cell area and 1.1% of the 1.284 mm2 of rows that the SRAMs
leave. The starting utilization is still the synthesized cells and SRAMs
over the core (70.28%), and the spare area of the grid (13,031 um2) is
reported beside it. The two register clusters add 686 um2 after global
placement.

Every input of a spare gate, the diode and each flop's D are tied low
through the cluster's ``tielo`` cells, eight loads at most to a tie cell,
and each flop's reset is tied high through the ``tiehi``. Outputs stay open.
Spare cells carry the prefix ``spare_cNN_``, are fixed, and are don't-touch
except for the flops, which the clock tree builder must be free to reach
until the tree is built. Removal of unloaded buffers and tie cells, buffer
removal at global placement, the tie fanout repair and every later repair
therefore skip them. The floorplan check counts them by master and cluster
after placement and on the final database, with their ties, chains and use.

The spare flops join the clock net of the nearest flop behind a clock gate
of ``clk`` after global placement, so the tree builder hangs them on a
gated leaf beside that flop, and they stop at idle with their neighbours.
Ungated, the 80 spare flops would cost about 0.69 mW at idle, 8.6 uW each,
and take the idle ratio from 9.83% to about 11.9% against 12%. They are
stitched into their chains by place like every other scan flop, so every
chain stays whole after a spare flop is used. Measured on A0, the spare
flops add nothing at idle, but the idle ratio rose from 9.83% to 11.05%:
the tree builder balanced the gated branches that they joined against the
part of the tree ahead of the clock gates, which runs at idle and grew by
17 buffers (run 23).

The A1 change
~~~~~~~~~~~~~

The A1 RTL is the frozen RTL with ``eco/a1/rtl.patch``: ``ssw.sv`` decodes
the limit event from ``srv_pos_valid`` and ``srv_pos_err``, and
``ssw_regs`` gains bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, the limit
term in ``irq_level`` and in the wake of its clock gate, and ``REVISION``.
Synthesis of the A1 RTL gives exactly two registers more than A0,
``u_regs.irq_status[5]`` and ``u_regs.irq_enable[5]``, and a proof of A0's
netlist against the A1 RTL differs at ``resp_rdata[0]``, ``[5]`` and
``[7]``, ``resp_error``, ``irq_level`` and the wake. The ECO builds the
difference from spare cells and splices it in at those registers' inputs
and at the clock gate's enable:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Clusters
   * - Limit decode: ones and zeros of bits 0 to 14, bit 15 selects, AND
       with ``srv_pos_valid``
     - 20 gates (``nand3``, ``nor3``, ``nand2``, ``nor2``, AOI and OAI
       with tied inputs, ``mux2``)
     - c13, c14, c20, c21, c22 and c28 round ``u_loop``'s output registers
   * - Status and enable bit 5: set, clear by writing 1, write
     - 2 flops, 6 gates
     - c38 beside the read data registers, c12, and c10 for a copy of
       write data bit 5
   * - ``irq_level`` and the wake, spliced at the flop's D and the gate's
       enable
     - 3 gates
     - c12, c39
   * - ``REVISION`` decode, bit 5 read, and the splices at ``resp_rdata``
       and ``resp_error``
     - 16 gates
     - c38 and c39 for the read select and the four splices, c02, c03,
       c10 and c11 for the address decode
   * - Repeaters of new nets, and stages for far taps of A0 nets
     - 21 cells: buffers and inverter pairs
     - on the way, and c02, c12, c20, c21 and c22 beside the tapped
       drivers
   * - In all
     - 66 gates and 2 flops, 66 nets created
     - 13 of 40 clusters

The generator ``eco/a1/derive_patch.py`` finds every A0 net that it uses
by its function, by random simulation of A0's netlist, so a net that the
layout renamed is still found. It places each gate on a free spare near
the cells that it serves, with the wire to a spliced register weighed four
times and a net of A0 counted once for each cluster that it reaches. It
puts a spare buffer beside a gate whose output runs beyond its reach
(0.6 ns at the slow corner, 0.173 fF/um of wire), carries the limit net on
through repeaters every 300 um, and gives a tap of a weak A0 driver, or a
net of A0 tapped from several clusters, a spare buffer or an inverter pair
near its driver. Nets whose taps still took them over 0.7 ns in a routed
trial are named in ``eco/a1/staged_nets.txt`` and get such a stage too. Where a spliced pin's net reaches Metal5, the generator splices at an
input of the buffer, OR gate or NAND gate behind it, but only through a net
that has no load besides the way to the pin. It writes
the committed patch ``eco/a1/connections.patch``, one line per connection
(``create_net``, ``disconnect``, ``connect``), and ``make a1-derive`` shows
that the committed patch is the derived one.

The status and enable flops use spare flops of c38 and c12, which already
sit on leaves of the register file's gated clock (``clknet_leaf_46`` and
``clknet_leaf_62``), so their clocks stay. Their resets move to two of the
register file's reset nets with room for a load. The enable of ``u_cg_regs``
and the nets behind it reach Metal5, and the OR gate behind it also feeds
the record writer's clock gate, so the wake is spliced one gate further
back, at an input of the NAND gate that forms the enable. There a spare
``mux2`` ANDs the inverted limit term into that input, which ORs the limit
into the enable and into nothing else. It is timed as the gate's
clock-gating check.

The limit decode and the address decode tap nets of A0 that run on Metal5
for part of their way, such as the error register's outputs, which also
reach the learning logic and the port buffers at the east edge, and the
bridge's held address bits. Each such net keeps its whole A0 wiring,
Metal5 and Via4 included, and gains only a branch on Metal2 to Metal4 from
its new pins to the piece of that wiring nearest them. The patch names
these 10 nets in ``# tap`` lines. Routing them again below Metal5 would
give up their Metal5 and Via4 shapes, which the base layers must keep.

ECO procedure
~~~~~~~~~~~~~

``make LEVEL=ssw_compact a1`` works on A0's signed-off database in four
stages, with no cell added, removed, moved or resized:

#. ``8_1_patch`` applies the patch to A0's final database, checks every
   line and every changed net's loads (eight at most), and takes the
   wiring off each changed net.
#. ``8_2_scratch`` writes a copy of the DEF in which every other net is a
   special net with exactly its shapes. A tapped net's A0 pins and shapes
   are held the same way under another name, except the piece of its
   Metal2 to Metal4 wiring nearest its new pins, which becomes a port of
   the net, so that the router routes only the branch from the new pins to
   that piece.
#. ``8_3_route`` routes the changed nets alone on Metal2 to Metal4, with
   the router's options that cure antennas by metal bridges and add no
   cell, and stops on any marker or a pin without an access point. The
   router judges a branch with its port taken away, so a marker of a tapped
   net that lies wholly on its port, where A0's own metal stands, is
   counted apart and named in the log.
#. ``8_4_route`` splices the new wiring into the patched DEF. A tapped net
   keeps its A0 wiring word for word and gains its branch, without the
   patches that the router laid over the port. The extraction builds a
   net's wire graph from the points and centre lines of its wires and
   vias, so a branch that lands on a patch or a via's enclosure of the A0
   wiring, and meets neither, would be an island of that graph. The splice
   joins such a branch with a wire from its landing point to the nearest
   point of the A0 graph, inside the metal already there. The stage then
   proves every other net's wiring unchanged against A0, byte for byte,
   every tapped net's A0 wiring whole and named in the patch, every branch
   joined to the A0 graph, and no new wiring on Metal5 or above.

The final stage writes the database, DEF and netlist and reports timing on
the extracted wires. Before any layout work, ``make equiv-a1`` proves A0's
netlist with the patch equal to the A1 RTL.

Timing of the new nets
~~~~~~~~~~~~~~~~~~~~~~

The limit net starts at a NAND beside ``u_loop``'s valid register and runs
670 um to the register file through three repeaters, with a branch to the
wake's mux in c39. It starts from registers and a decode of five gate
levels, so the status flop's input has most of the cycle left. The clock
gate's enable must settle before the gate's early clock, and is timed as
the gate's clock-gating check.

The tightest new paths are the reads of ``REVISION`` and of bit 5: the
address leaves the bridge's ``pclk`` registers under the 7.2 ns bound of
the crossing and takes about 5.9 ns of it in A0, and the splices at
``resp_rdata`` and ``resp_error`` add a gate and its wire. A0's two read
data clusters stand at the centre of those registers, and the four splice
gates and the bit 5 read select stand among them. The
decode of word 0x03F stands in c11 and c02, beside the address bits that
it taps, and its ``revision`` net runs 223 um to the splices. The flow's
own extraction reads these paths about 0.2 to 0.4 ns better than the
sign-off, so the ECO is judged against the sign-off's ``slack`` and
``electrical`` checks.

Low-power level
---------------

The servo controller chip's low-power bin takes the block in the base's
place with less power on the workload. ``ssw_lp`` is the base's function
from the frozen RTL at 137.5 MHz, on the base's placed database, so its
outline, pins, pin order, SRAM places, supply grid and every cell of the
placement are the base's. It carries 60 ps of hold uncertainty and the
0.8 ns transition limit, and one more goal: at most 23.0 mW on the workload
at the typical corner, against the base's 24.30 mW. Its abstract is
interchangeable with the base's, and the RTL and testbench are unchanged.

``make LEVEL=ssw_lp`` reads ``flow/ssw/levels/ssw_lp.mk``. The level takes
the base's synthesized netlist, floorplan and placed database as they are
(``PLACEMENT_LEVEL``), so its first own stage is the clock tree. The
placement can be kept because the base's placement already holds the
level's cells and the tree is the only lever: the clock tree, the repairs
behind it and the routing are built afresh.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The base's power record (run 29) splits the workload's 24.30 mW into
15.45 mW of sequential cells, 6.68 mW of clock network, 2.13 mW of
combinational cells and 0.04 mW of SRAMs. The sequential group is set by
the number of flops clocked each cycle, which is the RTL's, and the flops'
clock-pin energy is flat over the clock slews that the sign-off allows,
so the tree cannot move it. The clock network is the lever:

.. list-table::
   :header-rows: 1

   * - Part of the base's clock network
     - mW
   * - Flop and SRAM clock pins, 21.0 pF
     - 1.545
   * - Leaf wire, 11.5 pF
     - 0.845
   * - Input pins of the 994 leaf drivers
     - 0.818
   * - Inside the leaf drivers
     - 0.728
   * - Gated tree above the leaves, 496 cells
     - 1.793
   * - Clocked every cycle, 105 cells
     - 0.951

Leaves
~~~~~~

The sign-off holds fanout to 8 on clock nets as on data nets, so a leaf
drives 8 clock pins at most. A ``sdfrbpq_1`` clock pin is 2.94 fF at the
typical corner, and the base's leaves carry 11.6 fF of wire on average::

   8 clock pins                 8 x 2.94 fF    = 23.5 fF
   leaf wire, average                          = 11.6 fF
   leaf load                                   = 35 fF

``inv_2`` drives 35 to 40 fF at about 0.1 ns at the typical corner, with
5.7 fF of input against ``inv_4``'s 11.2 fF and about half its internal
energy. The leaves are therefore driven by ``inv_2``, and by ``inv_4``
where the tree builder finds more load, and the builder aims at 180 ps at
the registers at the slow corner, where it judges slew, which comes to
about 100 ps at the typical corner. The sign-off caps the clock-pin slew at
150 ps there, and no reserve is kept for slower edges, because the flops'
clock energy is flat from 20 to 330 ps.

A leaf that spans more than 150 um carries 8 pins and about 25 fF of wire,
more than ``inv_2`` drives within the slew. The builder can hang a far sink
on a leaf of near ones, so the clock tree stage sizes an ``inv_2`` leaf
driver up to ``inv_4`` where its leaf spans over 150 um (``CTS_WIDE_LEAF``).

Tree above the leaves
~~~~~~~~~~~~~~~~~~~~~

The base's tree above the leaves uses 84 ``buf_8`` and 34 ``buf_16``. A
buffer switches two stages for each edge, so the level builds the tree of
inverters alone, ``inv_2``, ``inv_4`` and ``inv_8``. The clock nets above
the leaves route on Metal4 and Metal5 (``CLOCK_LAYERS``): Metal5's
horizontal wire carries 0.086 fF/um against Metal3's 0.183, and Metal4 is
the vertical layer below it. The leaf nets keep every signal layer, since
they reach the flops' pins on Metal1.

Skew
~~~~

The skew limit of the tree builder is 0.4 ns, twice the base's, within the
0.6 ns that the clock tree measure allows with the SRAM clock pins. The
builder keeps about 0.6 ns back for what legalizing and routing may add,
and it refuses skew on purpose where it would move registers further than
their paths allow. It therefore balances the tree at 0.4 ns as at 0.75 ns
(run 30), and the measured skew is 0.240 ns with the SRAM pins. The hold
repair adds 1.68% of cell area, against 8%.

Part clocked every cycle
~~~~~~~~~~~~~~~~~~~~~~~~

The 8 root gates stay at the trunk end. A gate moved to its unit would
lengthen the trunk that runs every cycle, and the units whose gates open
least (tracker 1, the loop, the register file, the record SRAMs) would lose
both on the workload and at idle. The sample input's 9 gates stay at the
west edge. The part that runs every cycle carries the trunk to the gates
and the leaves of the 202 flops without a gate, and with inverters alone
and the base's 160 um between tree cells it comes to 68 cells of ``clk``.
A 320 um spacing (run 30) cut the gated tree above the leaves by 158 cells
and 0.11 mW, but the builder then drove more leaves with ``inv_4``, and
the total rose by 0.27 mW.

Estimate and result
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Base, mW
     - Estimate, mW
     - ``ssw_lp`` (run 31), mW
   * - Flop and SRAM clock pins
     - 1.545
     - 1.55
     - 1.545
   * - Leaf wire
     - 0.845
     - 0.85
     - 0.818
   * - Leaf drivers, input pins and inside
     - 1.546
     - 0.9
     - 0.891
   * - Gated tree above the leaves
     - 1.793
     - 0.9
     - 1.520
   * - Clocked every cycle
     - 0.951
     - 0.6
     - 0.374
   * - Clock network
     - 6.680
     - 4.8
     - 5.148
   * - Total on the workload
     - 24.302
     - 22.4
     - 22.645

The leaf drivers and the part clocked every cycle came out at or under
their estimates. The gated tree above the leaves stayed at 497 cells,
because the builder pads every gated branch to the insertion of the
longest, about 1.8 ns from the port, and keeps that padding at any skew
limit that the measure allows. The goal of 23.0 mW holds with 0.35 mW in
hand.

The idle limit is 12% of the level's own full-load power. The level's
saving at full load lowers the allowance, but the part clocked every cycle
shrank more: idle is 8.88% of full load, against the base's 10.60%.

Beyond the tree
~~~~~~~~~~~~~~~

The base's power record lists the flops that are clocked while their value
holds: 95.9% of clocked edges, and up to 17.4 mW of enable gating as an
upper bound, most of it in the detector's sums and history, the
demodulator's products and the record writer's descriptor fields (run 29).
It is the basis of a later RTL revision. This level changes no RTL.
