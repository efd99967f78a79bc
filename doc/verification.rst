Bentbill-SSW verification
=========================

Bentbill-SSW is verified at RTL by one self-checking testbench. It drives the
ports of ``ssw`` as the servo ADC and an APB master would, steps the
reference model a fixed number of cycles behind the ports, and compares
every frequency word, position error and register read with the model. The
testbench and the model are written from the Bentbill-SSW interface
specification alone, and they never look inside the design.

Runs
----

Each run of the testbench is selected by a ``+test`` plusarg, and most
have a ``+seed`` for their stimulus. The sign-off command runs all of them
in Verilator and takes coverage from the same runs. For mutants it repeats
each run from a start of zeros and from a start of ones. The whole set
takes about 5 s of simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it presents
   * - ``workload``
     - 160 jittered crossings with learning on, the throughput and latency
       figures, and an idle stretch for the power measurement
   * - ``phases``
     - Marks at every phase and across word boundaries, ties, random
       templates and loop gains, and marks taken from the word that closes
       an even and an odd window
   * - ``learning``
     - Four passes over the 512 spirals with both tables learning
   * - ``degenerate``
     - Every fit status, and saturation of errors, corrections and the
       frequency word
   * - ``window_close``
     - Register reset values and ``apb_irq`` after power-up, records that
       close on the last words of a window, and records left open at a
       window close. Then ``CTRL.enable`` cleared at eight
       different spiral indices and set again while every point is above
       ``REC_HI`` and window 0 is far ahead, with ``STATUS`` read while it is
       low and ``LAST_DROP`` after the first point is dropped
   * - ``reset_core``
     - ``rst_n`` during learning writes and transfers, and accesses at the
       first two ``pclk`` edges after it rises. Then ``rst_n`` falling in
       table reads, register reads and writes at phases 0.7 ns apart, from
       the first access cycle to one ``pclk`` cycle past ``apb_ready``, each
       transfer also run without the reset at the same ``clk`` phase
   * - ``reset_apb``
     - ``presetn`` alone during register, table and read transfers, during
       a write just accepted, and with an interrupt pending
   * - ``pool``
     - Capture, pool exhaustion and every drop cause
   * - ``tables``
     - Register masks, error responses and firmware table accesses that
       meet learning writes
   * - ``wrap``
     - The spiral index past 511 and the sample count past 2\ :sup:`32`
   * - ``buffers``
     - All four buffers in flight, both trackers with short and long
       records, long integration intervals, crossings carried on the sine,
       and captures

In the phase sweep of ``reset_core`` a transfer may end OKAY only if ``rst_n`` was high at the
``pclk`` edge two before ``apb_ready`` rose, and a read must then return
the right word. It must end OKAY if ``rst_n`` fell more than one ``pclk``
cycle after the edge at which the run without the reset took its response.
The margin of one cycle is needed because the simulated ``clk`` of
7.272 ns drifts by 8 ps against ``pclk`` every 80 ns, which can move that
edge by one between the two runs. The run fails unless some phases end each
way and some fall in the last ``pclk`` cycle before the response is taken.

Two cases are not presented. The model drops a pending mark when
``CTRL.enable`` is cleared at the word right after a window's first passing
word, where the specification keeps it, and no run clears the bit at that
word, because the word at which a write takes effect is free over about 25
words. For the same reason the marks taken from a closing word are taken
only from windows that close by their range, not by the clearing of
``CTRL.enable``.

You can run them as the sign-off command does with
``signoff run signoff/ssw.toml --only bench,coverage,mutants``. A run that
finds a fault prints ``BENCH FAIL`` with the cycle, and its last line is
``BENCH PASS`` only when every check held. Add ``+keep_going`` to see every
failure of a run instead of the first.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them. The default
draw is seed 0, and ``--seed 2`` gives a second draw. Each mutant is named
below by its seed and its number in that draw.

On the current RTL the default draw leaves 0/25, 0/26 and 0/91, which are
equivalent at the ports, and the second draw leaves 2/8, 2/16, 2/21, 2/31,
2/92, 2/101 and 2/110 (run 40). Six of the second draw's survivors are
argued equivalent below. 2/110 is not answered yet: no check catches it,
it is not equivalent, and it is an open item. The
caught mutants whose numbers carry "(1.4)" are named as drawn on the RTL of
release 1.4, where they survived until the check beside them was added.

The table lists the mutants that a specific check catches and those that
are argued equivalent. A run name means that the run fails on that mutant
from both start states. The mutants marked as equivalent cannot change any
port or register, and the reason is given under Equivalent mutants.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Mutation
     - Check
   * - 0/10
     - ``test_mode`` stuck at 1 in the ``presetn`` synchronizer, so the
       bridge leaves reset as soon as ``presetn`` rises
     - ``reset_apb``. With an interrupt pending, ``apb_irq`` must still be
       low just after the second ``pclk`` edge after ``presetn`` rises,
       because the bridge is released at that edge.
   * - 0/25
     - ``u_loop.ready_firmware`` never reset
     - Equivalent, argument E1
   * - 0/26
     - ``u_record_writer.enable_q`` never reset
     - Equivalent, argument E2
   * - 0/91
     - ``u_sync_detect.best_pass`` never reset
     - Equivalent, argument E3
   * - 2/10 (1.4)
     - ``meta_q`` of the core flag never reset, so the flag is released one
       ``pclk`` edge early
     - ``reset_core``. A transfer whose access phase is first sampled at the
       second ``pclk`` edge after ``rst_n`` rises must end at once with
       ``apb_slverr``.
   * - 2/16
     - ``recram_last`` inverted in the record writer's clock enable, so its
       clock never stops
     - Equivalent at the ports, argument E4
   * - 2/21
     - ``fetch_valid`` of tracker 1 never reset
     - Equivalent, argument E5
   * - 2/26 (1.4)
     - Bit 42 of the falling-flank term A in tracker 1 stuck at 0
     - ``buffers``. Short records keep A below 2\ :sup:`42`, so a record of
       about 480 points keeps tracker 0 busy while a 250-point diamond of
       equal cosine and sine levels, chosen so that A has bit 42 set, closes
       and goes to tracker 1. Its position error is lost as an invalid fit.
   * - 2/31
     - ``u_sync_detect.half_sum`` never reset
     - Equivalent, argument E3
   * - 2/31 (1.4)
     - The test ``h <= 24`` stuck at 0 in the sine lane, so the sine of
       indices 25 to 31 reads 0
     - ``buffers``. A ``PATTERN_STEP`` of 16384 reaches table indices 0, 8,
       16 and 24 only. Crossings at random steps and two crossings carried
       on the sine alone, at steps 6400 and 2048, change their points, fits
       and held records. With ``+keep_going`` the two sine crossings alone
       also fail.
   * - 2/8
     - ``u_window.spiral`` never reset
     - Equivalent, argument E8
   * - 2/92
     - ``u_demod.point_inside`` never reset
     - Equivalent, argument E6
   * - 2/96 (1.4)
     - The OR of enabled interrupt bits stuck at 1
     - ``window_close`` and ``reset_core``. ``apb_irq`` is compared with
       the model after power-up and after each core reset, while nothing is
       pending.
   * - 2/100 (1.4)
     - The ``live`` flag of the demodulator's first stage stuck at 0, so the
       pipeline can stop with a word in it
     - ``window_close``. A window-end flag waits in the pipeline until the
       next valid word. A record is left open over idle words up to the
       window close, and ``LAST_DROP``, ``STATUS`` and ``CNT_DROPPED`` must
       show the drop shortly after the close.
   * - 2/101
     - ``grant_prefetch[1]`` stuck at 0 where it loads the odd prefetch tag
     - Equivalent at the ports, argument E7
   * - 2/110
     - ``u_apb_reset.meta_q`` never reset, so after a ``presetn`` pulse in
       operation the bridge may leave reset one ``pclk`` edge early
     - Not answered (open item)
   * - 2/106 (1.4)
     - ``accept`` inverted where it loads ``hold_addr``, so the held address
       follows ``apb_addr``
     - ``reset_apb``. ``presetn`` falls 6 to 15 ns after the edge that
       accepts a write, and the address moves while it is low. The write
       may land or not, but the moved address must keep its value.
   * - 2/108 (1.4)
     - ``u_regs.irq_level`` stuck at 1
     - As 2/96 (1.4)

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Every unit runs on its own gated clock, and a register without a reset
keeps its old value through a core reset until its unit's clock next runs.
The mutants below lose a reset or change a clock enable, but the stale or
extra value never reaches a port or a register. E1 to E3 answer the
survivors of the default draw on the current RTL. E3 to E8 answer six of
the second draw's survivors. E4 to E7 were written on the RTL of release
1.4 for the same mutations, and were not checked again against the
current RTL.

E1
   ``ready_firmware`` is only read together with ``read_ready``, which is
   reset and rises only through ``read_issued`` and ``read_macro``, at the
   third loop clock edge after reset at the earliest. The first of those
   edges already loads ``ready_firmware`` from ``macro_firmware``, which is
   reset, and from then on it follows the same pipeline as ``read_ready``.
   So whenever ``read_ready`` is high, ``ready_firmware`` holds the value
   that the design gives it.

E2
   A stale ``enable_q`` of 1 after reset makes ``enable ^ enable_q`` high,
   so the writer clock runs and clears ``enable_q`` at the first edge while
   the core is held in reset, which lasts at least four cycles. ``enable_fall`` meanwhile only
   clears a record and buffer that the reset has already cleared.

E3
   ``best_pass`` is loaded at every sync clock edge together with
   ``best_tag``, which is reset, and it is only used with
   ``best_tag.in_window``. A stale ``half_sum`` reaches ``correlation`` at
   the first edge after reset, while ``correlation_tag`` takes the reset
   ``half_tag``. It therefore moves on paired with a tag of 0, which can
   neither pass nor end a window, and ``take_next`` stays 0.

E4
   With its enable held high, the record writer runs as an ungated design.
   An extra clock edge could only change a register that the real enable
   leaves asleep while it has work, which would be a fault of the design
   itself and would show in the runs as a lost update. Only the idle power
   changes. The testbench sees the ports alone, and the sign-off command
   refuses a testbench that reaches inside the design, so this mutant is
   left to the idle-power measurement.

E5
   ``fetch_valid`` is part of the tracker's clock enable, so a stale 1 lets
   the tracker clock run during the core reset. The first edge loads it from
   ``issue``, which is 0 while the state is idle, and ``multiply_valid`` is
   held in reset meanwhile, so nothing moves down the pipeline.

E6
   ``point_inside`` is loaded at every edge that sets ``point_valid``, and
   the record writer reads it only with ``point_valid`` high.

E7
   The prefetch tag (``pc_odd_spiral``) only decides whether the position
   correction had returned when a record opened. Count clock edges from the
   one that registers the window's opening word for the demodulator, with
   ``word_opens`` and ``word_inside`` set. The prefetch has the first claim
   on the odd table, and ``word_opens`` and each of its stages keep the loop
   clock running, so it takes four edges for every input. Edge 1 loads
   ``tab_odd_req``, ``read_issued`` and the tag, edge 2 the macro read and
   ``read_macro``, edge 3 the wrapper's ``rdata`` and ``read_ready``, and
   edge 4 ``table_word``, which drives ``pc_odd``.

   The opening word is the window's first word with ``word_inside`` set, so
   every point of the window comes from it or from a later word. That word
   reaches ``nco_flags``, ``phase_flags``, ``product_flags`` and
   ``lane_flags`` at edges 1 to 4. Its integral is dumped only when the first
   word of the next interval is in ``lane_flags``, at edge 5 at the earliest.
   The point then passes ``order_valid`` and ``magnitude_valid`` and sets
   ``point_valid`` at edge 8, and the record opens at edge 9 at the earliest,
   five edges after ``pc_odd`` was loaded. Each stage is one register with no
   bypass, and a stopped demodulator clock can only delay it. When a record
   opens, the tag therefore holds the record's spiral, or that of a later odd
   window that has opened meanwhile. While ``CTRL.enable`` stays set, the tag
   cannot come back to the record's spiral for another 512 windows, and the
   record ends with its own window long before that.

   Clearing and setting ``CTRL.enable`` again is the other case, because
   points of the old run can still open an odd record after the enable rises.
   Let edge c load the closing word of that record's window. The record ends
   at edge c + 8 at the latest, when the window end reaches the writer, and
   the tag can only come back to the record's spiral through a window of the
   new run. The bridge takes a new request only after the response to the
   last one, so two register writes take effect at least three cycles apart
   and the enable stays clear for three cycles or more. If the tag left the
   spiral in the old run, a later odd window opened at word c + 2 at the
   earliest, the window unit restarts at edge c + 6 or later, and spiral 1 of
   the new run sets the tag three edges after the restart. Otherwise the tag
   left through spiral 1 of the new run, which restarts at edge c + 3 or
   later, and comes back through spiral 3 or a later one, at least six edges
   after the restart. Either way it comes back at edge c + 9 at the earliest.

   The design's later update of the correction therefore never fires. With
   the tag stuck, an odd record still takes ``pc_odd`` when it opens, which
   is the value the design stores. Only the writer's clock enable stays high
   while the record is open.

E8
   After a core reset, ``CTRL.enable`` and the scheduler's ``active`` and
   ``open`` are low, so no word is inside a window, opens one or closes
   one until ``enable`` has risen and ``active`` has followed a cycle
   later. The edge at which ``enable`` is high and ``active`` low loads
   ``spiral`` with 0, so every word registered from the next edge on
   carries the same ``word_spiral`` with and without the reset. The words
   registered before carry the stale value, but the loop reads
   ``word_spiral`` only with ``word_opens``, and the sync detector gives
   it out only with a mark, which needs a word inside a window or the word
   after one, or with a no-mark, which needs a closing word. The tag
   spiral ``word_tag_spiral`` is 0 while ``active`` is low in both cases.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Draw
     - All modules
     - Control logic
     - Lines
     - Branches
   * - Default draw (seed 0), all eleven runs, current RTL (run 39)
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 99.1%
     - 98.0%
   * - Second draw (seed 2), all eleven runs, current RTL (run 40)
     - 26 of 30 (86.7%), 3 more proved equivalent
     - 17 of 20 (85%), 4 more proved equivalent
     - as above
     - as above

The sign-off's netlist simulation check (``gatesim``) runs all eleven runs
on the synthesized netlist and on the final netlist, each from three random
starts and from all ones. It passed at every level in run 39.

Revision A1
-----------

The A1 function is verified by the same testbench with the patches of
``eco/a1``, which ``make a1-sources`` applies to copies in
``build/ssw_compact_a1/src``. The model's patch adds bit 5 and ``REVISION``.
The testbench's patch only adds lines, so every check of every existing run
stays, and on A1 the existing runs compare bit 5 and the new address with
the patched model. It adds one run, the twelfth:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it presents
   * - ``limit``
     - ``REVISION`` reads and a write to it, ``IRQ_ENABLE`` bit 5, the limit
       as the only event (errors of 0x7FFF and 0x8000, exact and saturated,
       with ``IRQ_ENABLE`` = 0x20 and no APB traffic) against a valid fit
       with ``IRQ_ENABLE`` = 0x01, at three ``pclk`` phases and with
       ``CTRL.enable`` cleared before the result in three cases, a clearing
       write that meets the event, a core reset with bit 5 set, and every
       error one bit away from a limit

The delays from the event to ``apb_irq`` must be equal in ``clk`` and
``pclk`` edges. With the limit term taken out of the register file's wake,
the run fails, since bit 5 is never set. It also fails with the 0x8000 term
dropped from the decode, with bit 0 ignored in the 0x7FFF compare, with a
clear beating a set in the same cycle, and with the event one cycle late.
Those five variants were built by hand from the A1 RTL and are not part of
the sign-off's mutant draw.

The bench does not catch every wrong splice. A patch whose wake splice
also opened the record writer's clock gate at each limit event passed
every run of the bench on its final netlist, and only the equivalence
proofs of the patch (``make equiv-a1``, ``make equiv-a1-final``) found
it (run 38). The test command runs the first, and A1's sign-off target
the second.

``signoff run signoff/ssw_compact_a1.toml --only design,bench,coverage,mutants``
runs the twelve runs on the A1 RTL, and ``gatesim`` runs them on A1's
synthesized and final netlists. In A1's whole sign-off (run 39) they gave
99.1% of lines and 98.0% of branches, 28 of 30 mutants over all modules
and 19 of 20 in control logic, and 24 of 24 ``gatesim`` items. The
survivors are the lost resets of ``u_loop.ready_firmware``,
``u_record_writer.enable_q`` and ``u_sync_detect.best_pass``, the same as
A0's and answered above. The A0 bench is the unpatched one and passes on
A0.
