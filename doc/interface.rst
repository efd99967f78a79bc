Bentbill-SSW interface specification
====================================

Bentbill-SSW is the spiral self-servo-write demodulator of the servo
controller. It takes eight 6-bit ADC samples every core cycle, finds the
sync marks and the diamond envelopes of the pre-written spirals inside
search windows, and drives a frequency word to the write-clock synthesizer
and a position error to the servo processor. Firmware sets it up over APB.

This document gives what is seen at the ports and in the registers, and the
arithmetic behind every output value, so that a reference model can be
written from it. Where two requests can meet on one address or resource,
the outcome is given, or the order is stated to be free.

Ports
-----

Every port is a scalar or a packed vector. Outputs change only on the rising
edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 137.5 MHz (7.2727 ns)
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low. Sampled by ``clk``, and by ``pclk`` for the
       APB side (see Resets)
   * - ``adc_data``
     - in
     - 48
     - clk
     - Eight samples. Sample k is bits 6k+5 to 6k, two's complement, k = 0
       earliest
   * - ``adc_valid``
     - in
     - 1
     - clk
     - The word on ``adc_data`` holds samples
   * - ``wcs_freq_word``
     - out
     - 24
     - clk
     - Frequency word for the write-clock synthesizer, unsigned
   * - ``wcs_freq_valid``
     - out
     - 1
     - clk
     - High for one cycle with each new frequency word
   * - ``srv_pos_err``
     - out
     - 16
     - clk
     - Position error in samples, two's complement
   * - ``srv_pos_spiral``
     - out
     - 9
     - clk
     - Spiral index of the position error
   * - ``srv_pos_valid``
     - out
     - 1
     - clk
     - High for one cycle with each position error
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - APB reset, active low, asserted asynchronously
   * - ``apb_addr``
     - in
     - 13
     - pclk
     - Byte address in the 8 KB window. Bits 1 and 0 are ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - Read data, valid while ``apb_ready`` is high on a read
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - Ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - Error response, valid while ``apb_ready`` is high
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - Interrupt, a level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Held low in functional operation
   * - ``scan_in``
     - in
     - 8
     - clk, pclk
     - Scan chain inputs. Chains 0 to 6 are on ``clk``, chain 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - clk, pclk
     - Scan chain outputs. Low in functional operation

Resets
------

``rst_n`` is sampled by ``clk`` for its assertion as well as its release, so
``clk`` must run while ``rst_n`` is low. Hold ``rst_n`` low for at least four
``clk`` cycles, which is longer than a ``pclk`` cycle, so that the APB side
sees every core reset. Let edge 0 be the first rising edge of ``clk`` at
which ``rst_n`` is high after a reset. The core leaves reset at edge 2, and
the first word whose samples it uses is the one on ``adc_data`` at edge 3.
The edges of the assertion are numbered the same way, from edge 0, the
first rising edge of ``clk`` at which ``rst_n`` is low. The SRAM enables are
forced low after edge 1 and the registers are cleared after edge 2, so that
no SRAM sees a partly cleared address with its enable still high. A write to
an SRAM that was in flight when ``rst_n`` fell may or may not have happened.
Every other SRAM word keeps its value through a core reset.

A core reset alone clears every register of the register map to its reset
value, empties the record pool and the trackers, clears the counters and the
loop integrator, and drives ``wcs_freq_word``, ``wcs_freq_valid``,
``srv_pos_err``, ``srv_pos_spiral`` and ``srv_pos_valid`` to 0. While the core
is in reset, ``adc_data`` and ``adc_valid`` are ignored.

The APB bridge learns of a core reset through a flag, which is ``rst_n``
sampled on ``pclk`` through two flops, for its fall as for its rise. The
value of ``rst_n`` at one ``pclk`` edge shows on the flag from the next edge
on, and the bridge acts on the flag only at the edge after that. The flag
has no reset of its own, and ``presetn`` does not clear it. At an edge at
which the bridge sees the flag showing the core in reset, the transfer in
its access phase is rejected: ``apb_ready`` rises at that edge with
``apb_slverr`` high and ``apb_rdata`` 0, and the access phase ends at the
next edge. For a transfer that reaches the core, the bridge takes the core's
response at one edge, and ``apb_ready`` rises two edges later. The rule that
results is this:

- A transfer ends with ``apb_slverr`` high and ``apb_rdata`` 0 if ``rst_n``
  is low at any ``pclk`` edge of its access phase up to the edge at which
  the response is taken.
- A transfer whose access phase is first sampled at either of the first two
  ``pclk`` edges after ``rst_n`` rises also ends with ``apb_slverr`` high
  and ``apb_rdata`` 0.
- A fall of ``rst_n`` after the edge at which the response is taken leaves
  the transfer to end as it would have. The core clears its response no
  sooner than two ``clk`` cycles after ``rst_n`` falls, so the word taken
  is whole.

After its reset, the core side accepts a request only once it has seen the
request level low.

``presetn`` clears the APB bridge, which is released at the second ``pclk``
edge after ``presetn`` rises. While it is low, ``apb_ready``,
``apb_slverr``, ``apb_irq`` and ``apb_rdata`` are 0, and no transfer is
accepted. A request that had crossed to the core before ``presetn`` fell is
completed by the core, so a register or SRAM write does take effect, but its
response is dropped. The bridge raises its next request only once it has
seen the core's acknowledge low, so the first transfer after ``presetn``
rises (even one whose setup phase is in the first ``pclk`` cycle) waits for
the old access to finish and then completes normally. A reset of the APB
domain alone changes nothing in the core domain.

Sample numbering
----------------

Every word that the core uses gets a sample count, the number of its sample
0. The word on ``adc_data`` at edge 3 after a reset has count 0, and each
later edge adds 8, modulo 2\ :sup:`32`. The count runs whether or not
``adc_valid`` is high and whether or not the block is enabled. Sample k of a
word with count n is sample n + k. A word with ``adc_valid`` low counts as
eight samples of value 0 everywhere below.

A write to ``SAMPLE_COUNT`` loads the count. The word that the new value
applies to lies between the start of the write's access phase and its
``apb_ready``, and the order against the sample stream is free. Firmware can
find the exact alignment from ``MARK_TIME`` after a known mark. Firmware
never moves the count back before the start of an open window.

Operation
---------

Firmware programs the registers with ``CTRL.enable`` low, then sets
``CTRL.enable``. While it is high, the block opens a search window around
each expected spiral crossing in turn. Inside a window it searches for the
sync mark and records the envelope of the crossing. Each mark gives a new
frequency word, and each record is fitted by a tracker and gives a position
error.

Clearing ``CTRL.enable`` stops the windows at a word w, the first that the
windows handle with the bit low. A window open at w closes at w as at its
closing word, so its mark is still found, and a window without a mark counts
in ``CNT_NOMARK``. The record writer works nine words behind the windows. It
ignores the point of every interval whose last word is the ninth word before
w or a later one, and abandons an open record without counting it as
dropped, although the windows have seen its words. Records already closed
are still fitted and reported.

Search windows
~~~~~~~~~~~~~~

While ``CTRL.enable`` is low, no window is open and the next window is
window 0. When ``CTRL.enable`` rises, the spiral index s is 0 and its
expected crossing count E(0) is ``WIN_FIRST``. For each word with count n,
let d = n - E(s), taken modulo 2\ :sup:`32` as a signed 32-bit value. The
word is inside window s when -``WIN_HALF`` <= d < ``WIN_HALF``. The first
word with d >= ``WIN_HALF`` closes window s. From the next word on, s is
(s + 1) mod 512 and E(s) is the previous E plus ``WIN_PITCH``, modulo
2\ :sup:`32`. A window whose range is already past when it is reached is
therefore closed by its first word, with no word inside it. Firmware keeps
``WIN_PITCH`` at least 2 x ``WIN_HALF`` + 16, so that windows never overlap.

When window s opens, the loop reads word s/2 (rounded down) of the table for
the parity of s, ``u_tab_ram_even`` for even s and ``u_tab_ram_odd`` for odd
s. Bits 15 to 0 of that word are the timing correction tc(s) and bits 31 to
16 the position correction pc(s), both two's complement.

Demodulator
~~~~~~~~~~~

The phase of sample m is p(m) = (m x ``PATTERN_STEP``) mod 2\ :sup:`16`, a
16-bit value. Its top five bits, h = p(m) >> 11, select a cosine and a sine
from a 32-entry table built from this quarter wave:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Q(i)
     - 127
     - 125
     - 117
     - 106
     - 90
     - 71
     - 49
     - 25
     - 0

COS(h) is Q(h) for h in 0 to 8, -Q(16 - h) for 9 to 16, -Q(h - 16) for 17 to
24, and Q(32 - h) for 25 to 31. SIN(h) is COS((h - 8) mod 32).

For each word with count n, with samples x(n) to x(n+7), the lane sums are

   SI = sum over k of x(n+k) x COS(h(n+k)), and SQ = sum over k of
   x(n+k) x SIN(h(n+k)).

Words are grouped into integration intervals. An interval ends after
``INTEG_LEN`` + 1 words, and also at every window edge: the word that opens a
window starts a new interval, and so does the word after a window's last
word. A window with no word inside starts no interval. After a core reset
the first word starts an interval. Outside windows, where the intervals fall
therefore also depends on when ``INTEG_LEN`` was last written. An interval
that holds at least one word with ``adc_valid`` high gives one envelope
point. Its integrals AI and AQ are the sums of SI and SQ over
the interval's words, its magnitude is

   M = max(\|AI\|, \|AQ\|) + floor(min(\|AI\|, \|AQ\|) / 2),

and its value is y = min(65535, M >> ``ENV_SHIFT``). The point's sample
number is the count of its interval's first word. A point is inside window s
when its words are.

Record writer
~~~~~~~~~~~~~

The four record buffers (``u_rec_ram0`` to ``u_rec_ram3``) each hold one
record of up to 512 points, point j in bits 16(j mod 2)+15 to 16(j mod 2) of
word j/2. Each buffer is free, filling, queued, being fitted, or held by
firmware. The writer looks at each point while ``CTRL.enable`` is high. It is
armed after the enable rises, and is disarmed by a drop until a point with
y < ``REC_LO`` arrives. The point that rearms the writer opens no record.

- An armed writer with no record open opens one at the first point with
  y >= ``REC_HI``, in the free buffer with the lowest number, as point 0. It
  drops the crossing instead if the point is outside every window, if a
  record was already opened in this window, or if no buffer is free.
- Each later point inside the record's window is stored as the next point.
  The point that has y < ``REC_LO`` is stored and closes the record.
- A record that has 512 points stored without closing is abandoned. So is a
  record still open when its window closes. An abandoned record frees its
  buffer and counts as a dropped crossing.

A dropped crossing increments ``CNT_DROPPED``, sets ``LAST_DROP`` and
``IRQ_STATUS.dropped``, and disarms the writer. Drop causes are 1 (outside a
window), 2 (second rise in a window), 3 (no free buffer), 4 (512 points
without a close) and 5 (window closed with the record open). When several
causes apply, the lowest is reported.

A closed record carries a descriptor: its spiral s, its point count N (2 to
512), the index P of its first largest point, the integration length L =
``INTEG_LEN`` + 1 in force when it opened, its offset, which is point 0's
sample number minus E(s) taken modulo 2\ :sup:`32`, and pc(s).

Closed records wait in close order and go to the idle tracker with the lowest
number.

Crossing fit
~~~~~~~~~~~~

A tracker reads the record and splits its points into the rising flank,
indices 0 to P, and the falling flank, indices P+1 to N-1. With x the point
index and y its value, it forms for each flank the exact integer sums

   n, Sx, Sxx, Sy, Sxy

and from them

   D = n Sxx - Sx\ :sup:`2`, G = n Sxy - Sx Sy, A = Sy Sxx - Sx Sxy.

With the rising flank's values marked r and the falling flank's f, the fit
status is the first that applies of:

.. list-table::
   :header-rows: 1

   * - Status
     - Condition
   * - 1
     - n\ :sub:`r` < 2 or n\ :sub:`f` < 2
   * - 2
     - G\ :sub:`r` <= 0 (rising slope not above zero)
   * - 3
     - G\ :sub:`f` >= 0 (falling slope not below zero)
   * - 4
     - the center lies outside 0 to N-1
   * - 0
     - valid

The center, in points, is Num / Den with

   Num = A\ :sub:`f` D\ :sub:`r` - A\ :sub:`r` D\ :sub:`f`, and
   Den = G\ :sub:`r` D\ :sub:`f` - G\ :sub:`f` D\ :sub:`r`,

which is where the two least-squares lines meet. Den is positive whenever
statuses 1 to 3 do not apply. The center lies inside when 0 <= Num <=
(N-1) Den, and then C = floor(16 Num / Den), a 13-bit value in sixteenths of
a point. C is 0 for every other status. These values need up to 92 bits, and the tracker computes them
exactly. A tracker is busy at most 450 cycles with a record, and each result
is ready within 600 cycles of its record closing.

A fit completes once its tracker has finished and its record is the oldest
one not yet reported. Fits complete in close order, one a cycle. From the
cycle after its completion the buffer is free, or held on a capture, and a
valid fit's ``srv_pos_valid`` is high two cycles after that.

Loop
~~~~

**Frequency word.** The sync template has terms t(j) = ``SYNC_POS``\ [j] -
``SYNC_NEG``\ [j] for j = 0 to 31. The correlation ending at sample m is

   K(m) = sum over j of t(j) x(m - 31 + j),

which is computed for all eight samples of every word. A sample passes when
K(m) >= ``SYNC_THRESH``. A word passes when one of its samples does, and its
best is the largest passing K, the earliest sample winning a tie. In each
window, the first passing word w inside it is compared with the word after
it, even when that word closes the window. The mark is the best of w, unless
the next word passes with a larger best, in which case it is that one. Its
sample number is the mark time T. Later marks in the same window are
ignored. A window that closes with no
mark increments ``CNT_NOMARK`` and sets ``IRQ_STATUS.nomark``.

With R = E(s) + ``SYNC_OFFSET`` + tc(s) modulo 2\ :sup:`32`, the timing
error is e\ :sub:`t` = sat16(T - R), where T - R is taken as a signed 32-bit
value and sat16 saturates to -32768 to 32767. ``SYNC_OFFSET`` is taken when
window s opens. The loop then computes

   P = e\ :sub:`t` x ``LOOP_KP``,
   I = sat32(I + e\ :sub:`t` x ``LOOP_KI``),
   F = ``FREQ_CENTER`` + (P >>> ``LOOP_SHIFT``) + (I >>> ``LOOP_SHIFT``),

with >>> an arithmetic shift, and drives ``wcs_freq_word`` = F saturated to 0
to 2\ :sup:`24` - 1 with ``wcs_freq_valid`` high for one cycle. The
integrator I is 0 after reset and when ``CTRL.enable`` rises.
``wcs_freq_word`` holds its value between updates. From the edge at which
the mark's last sample is on ``adc_data`` (cycle 0), ``wcs_freq_valid`` is
high in cycle 12 at the latest.

**Position error.** For a valid fit of spiral s with descriptor offset O,
integration length L and correction pc(s), the position error is

   e\ :sub:`p` = sat16(O + 4L + floor(C L / 2) - pc(s)),

with O taken as a signed 32-bit value and the sum formed without
overflow. The loop drives ``srv_pos_err`` = e\ :sub:`p`, ``srv_pos_spiral``
= s and ``srv_pos_valid`` high for one cycle, at the time given in Crossing
fit. An invalid fit drives no output. It increments ``CNT_INVALID``, sets
``IRQ_STATUS.invalid`` and updates ``LAST_FIT``. A valid fit increments
``CNT_FITS`` and sets ``IRQ_STATUS.fit``.

**Learning.** With ``CTRL.learn_timing`` set, each mark also writes
sat16(tc(s) + step(e\ :sub:`t`, ``LEARN_SHIFT.timing``)) into bits 15 to 0 of
spiral s's table word. With ``CTRL.learn_position`` set, each valid fit
writes sat16(pc(s) + step(e\ :sub:`p`, ``LEARN_SHIFT.position``)) into bits
31 to 16, with pc(s) from the record's descriptor. Each write changes only
its half of the word. step(e, k) is 0 for e = 0 and otherwise has the sign
of e and the magnitude max(1, \|e\| >> k).

``CTRL.learn_timing`` and ``LEARN_SHIFT.timing`` are read when the mark's
error is formed, and ``CTRL.learn_position`` and ``LEARN_SHIFT.position``
when the fit's result leaves, so a bit cleared while a fit is in flight
stops that fit's learning write. A record captured for firmware still drives
its position error.

**Table port.** Each table SRAM serves one access a cycle, in this order:
the prefetch, the timing write, the position write, firmware. A request that
loses waits. A firmware write to a half that learning also writes is kept
until the next learning write of that spiral, which overwrites it. If
firmware writes the word between the prefetch of spiral s and the learning
write of s, the learning write is based on the prefetched value.

Registers
---------

All registers are in the ``clk`` domain and are reached over APB. Byte
addresses are given, bits 1 and 0 of ``apb_addr`` are ignored, and every
access is a 32-bit word. Unused bits read 0 and ignore writes. An address
that is not listed, a write to a read-only location, or an access to a
record buffer that firmware does not hold ends with ``apb_slverr`` high,
changes nothing, and reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] enable, [1] learn_timing, [2] learn_position
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] window open, [1] record open, [7:4] buffer i not free,
       [24:16] spiral s of the open window, or of the next window while
       none is open (0 while ``CTRL.enable`` is low)
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] fit, [1] invalid, [2] dropped, [3] nomark, [4] held
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x010
     - ``PATTERN_STEP``
     - RW
     - 0
     - [15:0]
   * - 0x014
     - ``INTEG_LEN``
     - RW
     - 0
     - [5:0], interval of value + 1 words
   * - 0x018
     - ``ENV_SHIFT``
     - RW
     - 0
     - [3:0]
   * - 0x01C
     - ``REC_HI``
     - RW
     - 0xFFFF
     - [15:0] open threshold
   * - 0x020
     - ``REC_LO``
     - RW
     - 0
     - [15:0] close threshold
   * - 0x024
     - ``SYNC_POS``
     - RW
     - 0
     - [31:0] template terms of +1
   * - 0x028
     - ``SYNC_NEG``
     - RW
     - 0
     - [31:0] template terms of -1
   * - 0x02C
     - ``SYNC_THRESH``
     - RW
     - 0x7FF
     - [11:0], two's complement
   * - 0x030
     - ``WIN_FIRST``
     - RW
     - 0
     - [31:0] E(0)
   * - 0x034
     - ``WIN_PITCH``
     - RW
     - 0
     - [31:0]
   * - 0x038
     - ``WIN_HALF``
     - RW
     - 0
     - [19:0]
   * - 0x03C
     - ``SYNC_OFFSET``
     - RW
     - 0
     - [31:0]
   * - 0x040
     - ``FREQ_CENTER``
     - RW
     - 0
     - [23:0]
   * - 0x044
     - ``LOOP_KP``
     - RW
     - 0
     - [11:0], unsigned
   * - 0x048
     - ``LOOP_KI``
     - RW
     - 0
     - [11:0], unsigned
   * - 0x04C
     - ``LOOP_SHIFT``
     - RW
     - 0
     - [4:0]
   * - 0x050
     - ``LEARN_SHIFT``
     - RW
     - 0
     - [3:0] timing, [11:8] position
   * - 0x054
     - ``SAMPLE_COUNT``
     - RW
     - 0
     - [31:0] reads the count of a word seen during the access, writes load
       the count
   * - 0x058
     - ``REC_CTRL``
     - RW
     - 0
     - write [0] capture, [1] release. Read [0] capture armed, [8] held,
       [10:9] held buffer, the last one held while [8] is 0
   * - 0x05C
     - ``REC_DESC0``
     - RO
     - 0
     - held record: [8:0] s, [17:9] P, [27:18] N
   * - 0x060
     - ``REC_DESC1``
     - RO
     - 0
     - held record: [31:0] offset O
   * - 0x064
     - ``REC_DESC2``
     - RO
     - 0
     - held record: [15:0] pc(s), [21:16] L - 1, [26:24] fit status
   * - 0x068
     - ``LAST_FIT``
     - RO
     - 0
     - last fit: [12:0] C, [18:16] status, [28:20] s
   * - 0x06C
     - ``LAST_TIMING``
     - RO
     - 0
     - last mark: [15:0] e\ :sub:`t`, [24:16] s
   * - 0x070
     - ``MARK_TIME``
     - RO
     - 0
     - last mark: [31:0] T
   * - 0x074
     - ``MARK_CORR``
     - RO
     - 0
     - last mark: [11:0] K(T)
   * - 0x078
     - ``LAST_DROP``
     - RO
     - 0
     - [2:0] cause, [12:4] s
   * - 0x07C
     - ``CNT_CLEAR``
     - WO
     -
     - any write clears the five counters
   * - 0x080
     - ``CNT_MARKS``
     - RO
     - 0
     - [15:0] marks that drove the loop
   * - 0x084
     - ``CNT_NOMARK``
     - RO
     - 0
     - [15:0] windows closed with no mark
   * - 0x088
     - ``CNT_FITS``
     - RO
     - 0
     - [15:0] valid fits
   * - 0x08C
     - ``CNT_INVALID``
     - RO
     - 0
     - [15:0] invalid fits
   * - 0x090
     - ``CNT_DROPPED``
     - RO
     - 0
     - [15:0] dropped crossings
   * - 0x800 to 0xBFC
     - ``TAB_EVEN``
     - RW
     -
     - word i of ``u_tab_ram_even`` at 0x800 + 4i
   * - 0xC00 to 0xFFC
     - ``TAB_ODD``
     - RW
     -
     - word i of ``u_tab_ram_odd`` at 0xC00 + 4i
   * - 0x1000 to 0x1FFC
     - ``REC_BUF``
     - RO
     -
     - word i of buffer b at 0x1000 + 0x400 b + 4i, held buffer only

The counters saturate at 0xFFFF. A write to ``CNT_CLEAR`` in the same cycle
as an event leaves that counter at 1, and a read of ``CNT_CLEAR`` returns 0
with no error. ``LAST_FIT`` follows every fit, valid or not.
``LAST_DROP.s`` is the spiral s of the window that was open, or for cause 1
the next window as seen at the first valid word of the point's interval. The
descriptor registers read 0 while firmware holds no record.

Interrupt. ``apb_irq`` is the OR of the bits of ``IRQ_STATUS`` that are set
in ``IRQ_ENABLE``, synchronized into ``pclk``. Writing 1 to a bit of
``IRQ_STATUS`` clears it. An event in the same cycle as the clearing write
sets the bit again.

Record capture. Writing ``REC_CTRL`` with bit 0 set arms a capture. The next
record whose fit completes, valid or not, goes to firmware instead of the
pool, ``REC_CTRL.held`` rises, and ``IRQ_STATUS.held`` is set. Firmware then
reads the buffer and the descriptor, and frees the buffer by writing
``REC_CTRL`` with bit 1 set. Firmware holds one buffer at most, and an armed
capture waits while it holds one. With a buffer held, the writer has three
buffers for new records. A capture write in the same cycle as a fit that
completes leaves the capture armed for the next fit, and a release in the
same cycle as a pending capture frees the held buffer and captures the new
record.

Counters, status and interrupts. Every event is counted and latched in the
cycle it occurs, whether or not firmware is accessing the block.

APB transfers
-------------

The bridge is an APB3 slave. A transfer has a setup phase (``apb_sel`` high,
``apb_enable`` low) and an access phase (``apb_sel`` and ``apb_enable``
high) that lasts until ``apb_ready`` is high. The bridge holds the address,
data and direction while a request level crosses to ``clk``, the core
performs the access, and the read data and error are held while the
acknowledge level crosses back. Accesses are performed in the order of their
transfers. With the clocks of the port table, a transfer takes the
following number of ``pclk`` cycles, setup phase included:

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``pclk`` cycles
   * - Register access, access to an unlisted address, write to a record
       buffer
     - 9
   * - Read of a record buffer that firmware does not hold
     - 10
   * - Table write
     - 10 at least
   * - Read of the held record buffer
     - 11
   * - Table read
     - 11 at least
   * - Any transfer whose access phase is first sampled while the bridge
       sees the core in reset
     - 3

A table access takes longer while the table port serves requests of higher
priority (see Loop). With ``clk`` at 156.25 MHz, a read of a record buffer
can end one cycle earlier. The first transfer after ``presetn`` rises can
take longer, and a core reset can end a transfer early (see Resets).

A register write takes effect in one ``clk`` cycle between the start of the
access phase and ``apb_ready``, which the sample stream does not see in a
fixed place. Program ``PATTERN_STEP``, ``INTEG_LEN``, ``ENV_SHIFT``, the
thresholds, the template and the window registers while ``CTRL.enable`` is
low. A setting changed while the block is enabled is applied by every
pipeline stage that reads it to the word that the stage holds when the write
takes effect, so a word in flight can meet the old value in one stage and
the new value in a later one. The deepest readers, the record writer and the
loop's integrator, handle a word ten ``clk`` cycles after the edge at which
it is on ``adc_data`` (a point counts as the last word of its interval). In
every stage, the first word to see the new value therefore lies between the
third word before the one on ``adc_data`` when the access phase begins (at
the ``pclk`` edge that samples the setup phase) and the one on ``adc_data``
at ``apb_ready``, and the order against the sample stream is free.

Firmware accesses to the tables go through the table port with the lowest
priority (see Loop). A firmware access to a record buffer reaches the held
buffer only.

Revision A1
-----------

Revision A1 of the compact derivative (``ssw_compact_a1``) adds a position
limit interrupt and a revision register. Everything above holds for it
unchanged, ports and reset values included. Revision A0 (``ssw_compact``),
like every other level, has neither: ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5
read 0 and ignore writes, and 0x0FC is an unlisted address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] fit, [1] invalid, [2] dropped, [3] nomark, [4] held, [5] limit
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0FC
     - ``REVISION``
     - RO
     - 0x0000_00A1
     - [3:0] metal revision 1, [7:4] base layers A (0xA)

A limit event occurs in every ``clk`` cycle in which ``srv_pos_valid`` is
high and ``srv_pos_err`` is 0x7FFF or 0x8000, the two limits of sat16. Such
an error means that the head is off its track by more than the measurement
spans, so the servo processor must not use it as a measurement. The event
sets ``IRQ_STATUS.limit`` at the next ``clk`` edge, the edge at which a
reader of the port samples the error, and one cycle after the fit of the
same record sets ``IRQ_STATUS.fit``. The bit is cleared, set again by an
event that meets its clearing write, and reaches ``apb_irq`` exactly as bits
0 to 4 do. With only bit 5 enabled, ``apb_irq`` therefore rises the same
number of ``clk`` and ``pclk`` edges after the limit event as it rises after
a valid fit with only bit 0 enabled, whether or not an APB transfer or any
other event is under way.

A read of ``REVISION`` returns 0x0000_00A1 with ``apb_slverr`` low. A write
to it ends with ``apb_slverr`` high, changes nothing, and reads 0, as for
any read-only location.
