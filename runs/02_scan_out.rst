Run 2: scan outputs unknown in mission mode
===========================================

The four-state reset check of the stitched netlist failed. ``scan_out[6:0]``
was unknown in all 538 samples after reset, and ``scan_out[7]`` in 12 of
154, until an APB read loaded the flop at the end of chain 7.

Each chain ended on a flop without reset (SRAM read-data registers, tracker
words, the bridge's held address), and the stitch step wired that flop's Q
straight to ``scan_out``. The interface specification has ``scan_out`` low in
functional operation.

The stitch step now puts an ``sg13g2_and2_1`` on each ``scan_out``, with the
chain's last Q and ``scan_en`` as inputs, placed at the pin. Chain lengths are
unchanged (992 or 993 flops on ``clk``, 83 on ``pclk``), and no chain ends on
a synchronizer's first stage. The scan shift check was taught to pass that
gate only when its other input comes from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Four-state reset check, final netlist
     - FAIL (``scan_out`` unknown)
     - PASS
   * - Scan shift, 8 chains
     - PASS
     - PASS
