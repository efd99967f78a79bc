Run 15: sign-off of the 156.25 MHz grade
========================================

The whole sign-off of ``ssw_156`` ran with ``--record`` and eight jobs on the
grade's layout of commit f8f8098 (final DEF sha256 ec11446d..., GDS
bd79e116...), in the project's own checkout. It took 28 minutes::

   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssw_156: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote the grade's rows of ``runs/signoff.csv``, which later runs
compare with. The ``frozen`` check compared ports, pins, pin order and
outline with the base's final layout. The ``power`` check's workload ran
the core clock at 6.4 ns (``[power]`` of ``signoff/ssw_156_body.toml``),
since the bench's default is the base's period and the check refuses a
workload that runs slower than the signed-off period. The ``rtl`` check
proved all 86 outputs, every register's clock and reset and 6,356 of the
7,040 registers' next states, and found no difference in 64 random runs of
20,000 cycles over the rest. The project's own proof (``make equiv-gpl`` on
the final netlist, run 16) is a full one.

The kit's DRC deck with its extra rules ran once on the same GDS
(``signoff run signoff/ssw_156_drc.toml --only drc``). It ran 862 rules in
3,664 s and found no marker::

   PASS  drc          3 of 3 items passed, 3664 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Paths by class
--------------

``make path-record`` on this run (``make LEVEL=ssw_156 records``), against
the base's run 8, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Base setup, slow, 7.2727 ns
     - Grade setup, slow, 6.4 ns
     - Base hold, fast, 40 ps
     - Grade hold, fast, 60 ps
   * - SRAM read
     - +0.794
     - +0.599
     - +1.780
     - +1.681
   * - SRAM input
     - +4.304
     - +3.903
     - +0.075
     - +0.094
   * - Port
     - +1.278
     - +1.100
     - +0.140
     - +0.123
   * - Clock crossing
     - +1.086 against 7.2 ns
     - +1.143 against 6.4 ns
     - no path
     - no path
   * - Scan
     - +4.051
     - +3.079
     - +0.125
     - +0.100
   * - Reset
     - +1.919
     - +1.733
     - +0.124
     - +0.105
   * - Register to register
     - +1.089
     - +0.737
     - +0.137
     - +0.131

The worst paths of the grade::

   SRAM read             +0.599  setup  u_tab_ram_even.u_macro/A_DOUT[...] -> u_tab_ram_even.rdata[...]
   register to register  +0.737  setup  u_demod.phase_index[22] -> u_demod.product_q[64]
   SRAM input            +0.094  hold   u_loop.tab_odd_wdata[4] -> u_tab_ram_odd.u_macro/A_DIN[4]

Every class gained on the plan's estimate at 6.4 ns (block plan, section
156.25 MHz grade), most of all the SRAM read (+0.599 against about -0.08 ns),
because the read registers moved to the SRAM pins and the SRAMs are clocked
0.28 ns early (run 14). The crossing bound gained too, because its worst
path, from the bridge's held address into the register file, is shorter in
the grade's placement. SRAM inputs kept their hold at 60 ps above the base's
at 40 ps, because they are captured earlier.

Transitions
-----------

``make slew-record`` on this run, ``func`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - Net class
     - Pins
     - Over 0.8 ns
     - Worst (ns)
     - Base worst (ns, run 8)
   * - Reset and tie
     - 12,234
     - 0
     - 0.396
     - 0.486
   * - SRAM inputs
     - 824
     - 0
     - 0.343
     - 0.493
   * - High-fanout enables and selects
     - 35,304
     - 0
     - 0.476
     - 0.728
   * - Clock
     - 9,950
     - 0
     - 0.190
     - 0.159
   * - Ports
     - 622
     - 0
     - 0.621
     - 0.870
   * - Other
     - 183,947
     - 0
     - 0.779
     - 0.916

One net stands out. Chain 5 starts at ``u_rec_ram3.rdata[25]``, about
1,250 um east of the ``scan_in[5]`` pin's input buffer at the south-west
corner. Slew repair buffered that hop three times, and the hold repair at
global route then turned the last buffer, ``load_slew13166``, into a delay
cell (``sg13g2_dlygate4sd1_1``) for the port's hold. It drives the last
750 um (``net13150``) at 0.776 ns, and the ``SCD`` pin sees 0.779 ns. No slew repair follows that hold repair. The next pin is
at 0.627 ns, 22% under the limit. A trial of one more ``repair_design``
after the hold repair buffered 373 nets that it counted over their fanout
limit, though no net of the layout has more than eight loads, and lost
0.14 ns of setup at global route, so it was not taken. The pin stays listed
in the README.

Power, drop and the project's checks
------------------------------------

The workload at 6.4 ns takes 26.8 mW at the typical corner, against 24.3 mW
for the base at 7.2727 ns, 10% more where the clock rises 14%. The static
drop is 0.043% on VDD and 0.049% on VSS, under the base's 0.059% and the
plan's estimate of about 0.07%. Where the drop peaks was not examined
further. The project's own checks
of this layout are in run 16.
