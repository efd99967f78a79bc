Run 8: paths and transitions of the base layout
===============================================

This record reads the signed-off base layout ahead of the stepping B ECO. All
figures come from sign-off run 7, on the layout of commit 495cc7a (final DEF
sha256 9725e3d0...), read from that run's output folder. Nothing was rebuilt
and no sign-off check was run again. The path figures are read from the
run's own timing tables of every mode and corner. The transition figures
come from an OpenSTA session of the project's own on the run's final netlist
and its extracted SPEF, with the ``func`` constraints.

You can repeat it with these targets, which take about 10 s and 4 minutes:

.. code-block:: sh

   make path-record        # worst paths by class, hold at 60 ps
   make path-record-selftest
   make slew-record        # transitions by net class, slow and typical

Each endpoint is classed by its worst path, taking the first class that
fits in this order: scan (an ``SCD`` endpoint or a ``scan_in``/``scan_out``
port), reset (recovery, removal, ``RESET_B``, or a start at ``rst_n``,
``presetn``, the core reset sequencer or a reset synchronizer), SRAM read
(a start at an SRAM ``A_DOUT``), SRAM input, clock crossing (start and end on
different clocks), port, and register to register. Note that ``func`` mode
still times the ``SCD`` pins, because case analysis on ``scan_en`` leaves
their checks in place, so those endpoints count as scan in both modes.

Setup
-----

Worst setup slack at the slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - ``func``
     - ``shift``
     - Worst ``func`` path
   * - SRAM read
     - +0.794
     - +43.522
     - ``u_tab_ram_odd.u_macro/A_DOUT[0]`` to ``u_tab_ram_odd.rdata[0]``
   * - SRAM input
     - +4.304
     - no path
     - ``u_record_writer.write_high[0]`` to ``u_rec_ram0.u_macro/A_BM[0]``
   * - Port
     - +1.278
     - +36.196
     - ``u_loop.srv_pos_err[15]`` to ``srv_pos_err[15]``
   * - Clock crossing
     - +1.086
     - +1.086
     - ``u_apb_bridge.hold_addr[10]`` (``pclk``) to ``u_regs.resp_rdata[19]``
       (``clk``), against the 7.2 ns bound
   * - Scan
     - +4.051
     - +37.930
     - ``scan_in[3]`` to ``u_rec_ram2.rdata[31]`` ``SCD``
   * - Reset
     - +1.919
     - +12.990
     - ``u_core_reset.stage3`` to ``u_loop.tab_even_wdata[25]`` ``RESET_B``
       (recovery)
   * - Register to register
     - +1.089
     - +43.816
     - ``g_tracker[1].u_tracker.take_both[1]`` to
       ``g_tracker[1].u_tracker.sum_u[64]``

The SRAM read into the table SRAMs' output registers sets the block's worst
setup slack, as the block plan foresees in its section Budgets. In ``shift``
the crossing bound is the only tight path, because it does not scale with the
50 ns shift period.

Hold
----

Worst hold slack at the fast corner (ns), with the typical corner beside it.
Hold across the two clocks is false, so the crossing class has no hold path.
The ``shift`` figures equal those of ``func`` class by class, and ``shift``
has no SRAM input path and only 4 reset endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Fast
     - Typical
     - Worst fast path
   * - SRAM read
     - 192
     - +1.780
     - +2.905
     - ``u_rec_ram3.u_macro/A_DOUT[0]`` to ``u_rec_ram3.rdata[0]``
   * - SRAM input
     - 450
     - +0.075
     - +0.142
     - ``u_loop.tab_odd_wdata[19]`` to ``u_tab_ram_odd.u_macro/A_DIN[19]``
   * - Port
     - 220
     - +0.140
     - +0.229
     - ``apb_wdata[3]`` to ``u_apb_bridge.hold_wdata[3]``
   * - Scan
     - 7,031
     - +0.125
     - +0.225
     - ``u_sample_in.edge_data[4]`` to ``u_sample_in.edge_data[18]`` ``SCD``
   * - Reset
     - 4,397
     - +0.124
     - +0.209
     - ``u_core_reset.stage1`` to ``u_core_reset.stage2``
   * - Register to register
     - 6,719
     - +0.133
     - +0.251
     - ``u_window.word_count[3]`` to ``u_sync_detect.quarter_tag[15]``

The worst hold path is launched and captured behind the loop's root clock
gate, and a hold cell is already in it (``hold.rpt``, ``func``, fast, columns
cut)::

   0.0987    0.4361 ^ u_cg_loop.u_cg/GCLK (sg13g2_slgcp_1)
   0.1645    1.0084 ^ u_loop.tab_odd_wdata[19]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.1553    1.1638 ^ rebuffer10399/X (sg13g2_buf_1)
   0.1730    1.3368 ^ hold16905/X (sg13g2_dlygate4sd2_1)
             1.3369   data arrival time
   ...
   0.1091    0.4820 ^ u_cg_loop.u_cg/GCLK (sg13g2_slgcp_1)
   0.0011    0.9381 ^ u_tab_ram_odd.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
   0.0400    0.9781   clock uncertainty
  -0.0562    0.9218   clock reconvergence pessimism
   0.3404    1.2622   library hold time
             0.0747   slack (MET)

Hold at 60 ps uncertainty
-------------------------

Every ``effective.sdc`` of the run sets a hold uncertainty of 0.040 ns on
``clk`` and ``pclk`` and no other uncertainty. Stepping B's 0.060 ns then
lowers every hold, removal and output hold slack by exactly 0.020 ns, because
the uncertainty adds to the required time and no derate scales it. This was
checked once in an OpenSTA session at the fast corner, where an SRAM input,
an ``SCD`` pin, a ``RESET_B`` removal and two output ports each lost
0.020 ns.

.. list-table:: ``func``, fast corner
   :header-rows: 1

   * - Class
     - Worst now (ns)
     - Worst at 60 ps (ns)
     - Endpoints negative
     - Endpoints under 100 ps
   * - SRAM read
     - +1.780
     - +1.760
     - 0
     - 0
   * - SRAM input
     - +0.075
     - +0.055
     - 0
     - 56
   * - Port
     - +0.140
     - +0.120
     - 0
     - 0
   * - Scan
     - +0.125
     - +0.105
     - 0
     - 0
   * - Reset
     - +0.124
     - +0.104
     - 0
     - 0
   * - Register to register
     - +0.133
     - +0.113
     - 0
     - 0

No endpoint goes negative at any corner in either mode. In ``shift`` and at
the slow and typical corners every class keeps more than 100 ps. Of the 56
thin endpoints, 55 are table SRAM inputs (``A_BM`` and ``A_DIN``, 29 of
``u_tab_ram_even`` and 26 of ``u_tab_ram_odd``), launched by the write data
and mask registers of ``u_loop``. Both those registers and the table SRAMs
are clocked behind ``u_cg_loop``. The last one is ``u_rec_ram1`` ``A_ADDR``
from ``u_record_writer.rec_addr``, whose gate is ``u_cg_writer`` and the
SRAM's ``u_cg_recram``.

Transitions
-----------

Pins of ``func`` at the slow corner, by the class of their net. A net takes
the class of the buffer tree it belongs to. Reset trees are those whose
sinks are mostly ``RESET_B`` or that start at a reset port, the sequencer or
a synchronizer, and tie nets start at a tie cell. A high-fanout enable or
select is any other tree with at least 32 sinks behind one buffer level or
more (the ``scan_en`` tree and the valid and control flags of the
datapaths). A port's own input buffer counts with its port.

.. list-table::
   :header-rows: 1

   * - Net class
     - Pins
     - Over 0.8 ns
     - Over 1.0 ns
     - Worst (ns)
     - Worst pin
   * - Reset and tie
     - 12,444
     - 0
     - 0
     - 0.486
     - ``rebuffer10056/A``
   * - SRAM inputs
     - 829
     - 0
     - 0
     - 0.493
     - ``u_rec_ram1.u_macro/A_DIN[11]``
   * - High-fanout enables and selects
     - 35,457
     - 0
     - 0
     - 0.728
     - ``g_cg_tracker[0].u_cg_tracker.u_cg/SCE``
   * - Clock
     - 10,236
     - 0
     - 0
     - 0.159
     - ``clkbuf_0__2150_/A``
   * - Ports
     - 617
     - 2
     - 0
     - 0.870
     - ``u_rec_ram2.rdata[31]$_DFF_P_/SCD``
   * - Other
     - 181,843
     - 2
     - 0
     - 0.916
     - ``remap16490/B1``

The 4 pins over 0.8 ns lie on two nets. ``g_tracker[1].u_tracker._03126_``
is driven by a ``sg13g2_nor4_1`` into one ``a21oi`` input (0.916 ns).
``net12988`` is driven by ``input12996``, the input buffer of ``scan_in[3]``,
which is a ``sg13g2_dlygate4sd1_1`` in the final netlist, into one ``SCD`` pin
(0.870 ns). The timer's own slew check with the bar set to 0.8 ns lists 4
pins as well. The next nets stand at 0.792 ns (``g_tracker[0].u_tracker``
``nand3``) and 0.787 ns (``u_regs._0482_``). The SRAM inputs keep their
Liberty limit of 0.595 ns, whose least margin is 0.103 ns at ``u_rec_ram1``
``A_DIN[11]``, so the 0.8 ns bar does not bind there. At the typical corner
no pin exceeds 0.8 ns and the worst is 0.539 ns on the same ``nor4`` net.

What this means for stepping B
------------------------------

The raised hold uncertainty alone needs no hold buffer. The least slack at
60 ps is +0.055 ns, on the table SRAM data inputs at the fast corner. The
known risk stands, though. The 56 thin endpoints are the short paths from
gated clock leaves into SRAM inputs, whose library hold time is 0.34 ns at
the fast corner. With the clock tree frozen, only the data side can move, so
any cell resized or moved on the outputs of the ``u_loop`` table write
registers or of ``u_record_writer.rec_addr`` can take them below zero. You
must time them again at the fast corner after every ECO step. If they need
margin, one delay cell on each of the 56 pins adds about 910 um2 (0.09% of
the cell area).

Transition repair at 0.8 ns must fix two nets. Upsize the ``nor4_1`` driver
of ``g_tracker[1].u_tracker._03126_``. The path from ``scan_in[3]`` through
``input12996`` holds by +0.244 ns at the fast corner with the delay cell in
place, so a stronger replacement must keep most of that delay. Because the
sign-off extraction raises the nominal capacitance, repair to a margin below
0.8 ns, as the clock tree stage did for the SRAM inputs in run 6. The two
nets at 0.79 ns are then in scope too. The reset, tie, clock and SRAM input
nets need no repair.

Not covered
-----------

Transitions were measured in ``func`` only, at the slow and typical corners,
and not at the fast corner or in ``shift``. A path record lists one worst
path per endpoint, so a second path of another class into the same endpoint
is not seen. The first ``slew-record`` run stopped on two unannotated
drivers, ``apb_addr[0]`` and ``apb_addr[1]``, which are unread and have no
wire. They are now left out of the annotation check. ``make
path-record-selftest`` shows the record failing on a hand-made run folder
whose ``shift`` fast table holds a row without a slack::

   path_record: FAIL: timing/shift/fast_1p32V_m40C/sta.tsv line 5: cannot read slack ''
   path-record-selftest: the unreadable slack was caught
