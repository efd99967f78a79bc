Run 6: first whole sign-off
===========================

The whole sign-off ran once on the first routed layout (run 4), in both
modes at the slow, typical and fast corners, in 107 minutes. It passed 20
checks, among them slack (39 of 39 items: setup +0.658 ns, hold +0.077 ns),
clocks, crossings, equivalence with the synthesized netlist, the RTL
comparison, routing, antennas, the grid, LVS, and DRC with the kit's extra
rules (6,394 s). It failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - structure
     - ``apb_addr[0]``, ``apb_addr[1]`` unread
     - Bits 1 and 0 of the byte address are ignored by the register map.
       Listed under ``[[allow]]`` with that reason.
   * - electrical, slew
     - 26 pins over 1.2 ns, worst ``u_rec_ram3.rdata[27]`` RESET_B 1.566 ns
     - Reset pins of flops without reset were tied high through trees of
       ``sg13g2_buf_1`` that timing-driven placement built on the tie nets.
       The router's timer reports a constant net with next to no slew, so no
       stage saw them. Global placement now starts from one tie cell per
       load (2,649 high, 470 low).
   * - electrical, slew
     - ``u_rec_ram2`` ``A_DIN[10]`` 0.605 ns against the SRAM's 0.595 ns
     - Sign-off raises nominal capacitance by 1.12. The clock tree stage now
       repairs slew with a 15% margin (worst SRAM input 0.458 ns after).
   * - electrical, port buffers
     - 90 ports meet logic with no buffer
     - Ports are buffered before design repair in detailed placement.
   * - bench, coverage, mutants, gatesim, power, ir, goals
     - the bench did not build
     - The testbench then ran its tests as tasks of one module, which the
       simulator copies into every caller: 13.8 MB of C++ in one file that
       had not compiled after 50 minutes. The tests moved into a class, and
       the bench now builds in about a minute.
   * - record
     - no row in ``runs/signoff.csv``
     - Recorded by the next whole run.

A run of the layout checks on the rebuilt layout then passed placement,
structure, grid, macros, crossings, equivalence, antennas, electrical (19 of
19), slack (setup +1.036 ns, hold +0.091 ns), constraints, exceptions,
clocks, sdc and routing.
