Run 9: stepping B ECO and its first sign-off
============================================

Stepping B starts from the base's final database (run 7, layout of commit
495cc7a). Its ECO stages (``make eco``) ran twice: first with a 10% slew
margin, from the working tree ahead of commit bceb457, then with the 15% of
that commit. The whole sign-off of ``ssw_stepb`` ran on the second layout
(final DEF sha256 ee2b8704..., GDS fe678c80...). Each ECO run takes about
40 s on eight threads.

Before the ECO
--------------

Run 8 read the base under the stepping B bars. No hold end misses at 60 ps
(least +0.055 ns on the table SRAM data inputs), and four pins on two nets
exceed 0.8 ns at the slow corner. The flow's own timing of the base under
``constraints/ssw_stepb.sdc``, from the log of ``7_1_repair``::

   timing: slow setup worst slack 0.754 at u_tab_ram_odd.rdata[0]$_DFF_P_/D
   timing: slow hold worst slack 0.166 at u_tab_ram_odd.u_macro/A_DIN[19]
   timing: fast hold worst slack 0.044 at u_tab_ram_odd.u_macro/A_DIN[19]
   remap16490/B1                           0.80    0.85   -0.05 (VIOLATED)
   g_tracker[1].u_tracker._11704_/Y        0.80    0.85   -0.05 (VIOLATED)

The flow's extraction reads the two slow nets at 0.85 ns, where the
sign-off read 0.916 and 0.870 ns. The sign-off's note gives the cause::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
         capacitance times 1.12 and 0.88

Decisions
---------

The first run repaired slew with a 10% margin and hold with a 30 ps margin
at both corners, which the block plan derives in its section Stepping B.
Its sign-off of ``frozen`` and the timing group passed, with 417 cells
added and 44 resized, fast hold +0.0706 ns at 60 ps, and the worst slew
under 0.8 ns. Because the capacitance factor of 1.12 exceeds a 10% margin,
the second run aims 15% under the limit. That caught the two nets at
0.79 ns as well, for four more buffers.

The slew repair of ``net12988`` (the ``scan_in[3]`` input buffer, a delay
cell since the base's hold repair) took the delay out of a scan hop, and its
hold fell to +0.029 ns in the flow's view, under the margin. The hold repair
then mended it and, by its default, padded the other ends near the margin,
mostly scan hops into ``SCD`` pins. A trial that padded only the ends under
the margin touched 7 instances and left the fast hold at +0.044 ns. The ECO
keeps the default, since it costs 0.66% of the instances and lifts the
thinnest class, the scan hops and the SRAM inputs behind gated clocks, to
+0.07 ns.

Where the 421 new cells drive, from the log of ``7_1_repair``:

.. list-table::
   :header-rows: 1

   * - Load
     - Pins
   * - Flop ``SCD`` (scan hops)
     - 328
   * - SRAM ``A_DIN``, ``A_BM``, ``A_ADDR``, ``A_REN``, ``A_MEN``
     - 46
   * - Flop ``D`` and ``SCE``
     - 19
   * - Other gates (slew buffers and chains of hold cells)
     - 24

Result
------

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - Figure
     - Base, stepping B bars
     - Stepping B, flow
     - Stepping B, sign-off
   * - Setup, func, slow (ns)
     - +0.794 (run 7)
     - +0.752
     - +0.793
   * - Hold at 60 ps, func, fast (ns)
     - +0.055 (run 8)
     - +0.073
     - +0.071
   * - Hold at 60 ps, shift, fast (ns)
     - +0.104 (run 8)
     - not timed
     - +0.104
   * - Pins over 0.8 ns, slow
     - 4 (run 8)
     - 0
     - 0 (worst 0.731 ns)
   * - Cells added, resized, moved
     -
     - 421, 44, 0
     - 421, 44, 0
   * - Touched share of instances
     -
     - 0.66%
     - 0.66%
   * - Router violations
     - 0
     - 0
     - 0

The sign-off of ``ssw_stepb`` passed every check but ``record``, which had
no row for the new level yet (``runs/signoff.csv`` gets it from ``make
signoff``). Lines from its report::

   PASS  frozen       6 of 6 items passed, 711 s
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  sdc          23 of 23 items passed, 2555 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ssw_stepb: run once with --record, and commit it
   SIGNOFF FAIL ssw_stepb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its effective constraints carry the stepping B bars in both modes at every
corner, and the sdc check's ``uncertainty`` and ``limits`` items hold them::

   set_clock_uncertainty -hold 0.060000 clk
   set_clock_uncertainty -hold 0.060000 pclk
   set_max_transition 0.800000 [current_design]

The frozen check found no change in ports, pins, pin order, outline, clock
tree or logic (417 cells added in the first run, 421 in the second, none
moved or removed). Other figures: 24.31 mW, 0.059% static IR drop, clock
latency 2.098 ns and skew 0.108 ns, 0 DRC violations with the extra rules
left out. The project's ``check-frozen-layout`` passed on the same layout:
6 SRAMs and 41,586 supply shapes equal to the base's.

Not covered here
----------------

The kit's extra DRC rules, the project's own checks other than the frozen
layout check, and the record of the level's figures come from the
clean-checkout run of both levels (run 11) and the full DRC deck (run 10).
