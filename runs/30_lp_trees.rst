Run 30: candidate clock trees of the low-power level
====================================================

Each candidate is the base's placed database with a clock tree built by
the level's settings, routed to its final database (about 45 s from the
placement), and judged by the sign-off's power check on that routed
layout, with its own ``--out``::

   signoff run signoff/ssw_lp.toml --only power -j 4 --out build/signoff/lp_cN_power
   signoff run signoff/ssw_lp.toml --only slack,clocks,electrical -j 4 --out build/signoff/lp_cN_timing
   make power-record POWER_RUN=build/signoff/lp_cN_power POWER_RECORD_DIR=build/power_record_lp_cN
   make measures FINAL_DEF=... MEASURES_DIR=build/measures_lp_cN

The power check took 4.5 to 6.5 minutes and the timing checks 5 to 6. The
tree's levels, cells and power by part were read before the next
candidate, and each candidate changed what the last one showed.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Change
     - Power (mW)
     - Clock network (mW)
     - Verdict
   * - Base
     - release 1.3
     - 24.302
     - 6.680
     -
   * - c1
     - leaves of ``inv_2`` and ``inv_4`` aiming at 180 ps, skew limit
       0.4 ns, clock nets above the leaves on Metal4 and Metal5
     - 24.088
     - 6.499
     - the builder filled the tree above the leaves with 219 ``buf_8``
       and 42 ``buf_16``, 2.50 mW of it
   * - c2
     - c1 with inverters alone above the leaves
     - 22.641
     - 5.146
     - goal met; ``clocks`` failed on 8 pins at 154.1 ps, ``electrical``
       on 5 scan enable pins at 0.815 ns
   * - c3
     - c2 with the slew repair after the hold repair at global route
     - not run
     -
     - ``electrical`` passed; ``slack`` failed hold by 0.024 ns at an SRAM
       address pin, which the slew repair had sped up
   * - c4
     - c3 with leaves no wider than 150 um
     - 22.916
     - 5.354
     - 1,087 leaves; the ``pclk`` port net drove 10 cells against a
       fanout limit of 8
   * - c5
     - c3 with wide ``inv_2`` leaves sized up and a hold repair after the
       slew repair
     - 22.645
     - 5.148
     - every check passes; taken
   * - c6
     - c5 with a skew limit of 0.75 ns
     - not run
     -
     - the builder built the same tree: skew on purpose would move
       registers by 368 ps, where 333 ps may be
   * - c7
     - c5 with a tree cell every 320 um in place of 160 um
     - 22.913
     - 5.343
     - 158 fewer cells above the leaves, but 82 more leaves and more of
       them ``inv_4``

Tree, hold, skew and idle of each candidate, from the measures of the
project (slow corner for skew and insertion, with the SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - Candidate
     - Clock cells
     - ``clk`` levels
     - Leaf drivers
     - Hold cells
     - Skew (ns)
     - Insertion (ns)
     - Idle
   * - Base
     - 1,595
     - 24
     - 994
     - 1.22%
     - 0.142
     - 2.349
     - 10.60%
   * - c1
     - 1,637
     - 26
     - 958
     - 1.72%
     - 0.169
     - 2.654
     - 9.95%
   * - c2
     - 1,607
     - 23
     - 1,027
     - 1.67%
     - 0.201
     - 2.224
     - 8.88%
   * - c4
     - 1,640
     - 19
     - 1,087
     - 1.48%
     - 0.490
     - 2.136
     - 8.41%
   * - c5
     - 1,607
     - 23
     - 1,027
     - 1.68%
     - 0.240
     - 2.223
     - 8.88%
   * - c7
     - 1,524
     - 15
     - 1,109
     - 1.37%
     - 0.322
     - 1.844
     - 8.83%

Power by part
-------------

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Base
     - c1
     - c2
     - c4
     - c5
     - c7
   * - Flop and SRAM clock pins
     - 1.545
     - 1.545
     - 1.545
     - 1.545
     - 1.545
     - 1.545
   * - Leaf wire
     - 0.845
     - 0.794
     - 0.822
     - 0.785
     - 0.818
     - 0.790
   * - Input pins of the leaf drivers
     - 0.818
     - 0.688
     - 0.498
     - 0.666
     - 0.503
     - 0.691
   * - Inside the leaf drivers
     - 0.728
     - 0.489
     - 0.385
     - 0.487
     - 0.388
     - 0.496
   * - Gated tree above the leaves
     - 1.793
     - 2.115
     - 1.520
     - 1.590
     - 1.520
     - 1.408
   * - Clocked every cycle
     - 0.951
     - 0.867
     - 0.375
     - 0.280
     - 0.374
     - 0.412
   * - Sequential group
     - 15.454
     - 15.425
     - 15.340
     - 15.398
     - 15.343
     - 15.410
   * - Combinational group
     - 2.128
     - 2.124
     - 2.115
     - 2.124
     - 2.115
     - 2.120

What each candidate showed
--------------------------

c1 moved the leaves to ``inv_2`` where the load allowed (347 of them), but
the builder, free to choose, built the tree above them from buffers: 219
``buf_8`` and 42 ``buf_16`` took 2.50 mW, and the gated tree above the
leaves rose to 2.115 mW. c2 gave the builder inverters alone, and the tree
above the leaves fell to 1.520 mW and the part clocked every cycle to
0.375 mW: 68 cells of ``clk``, all inverters, in place of 99.

c2's ``clocks`` check failed on the 8 clock pins of one leaf, an ``inv_2``
whose cluster held 7 flops of ``u_window`` and ``u_sample_in.edge_valid``
at the west edge, 447 um of span. The builder reported its slew at 334 ps
at the slow corner against its aim of 180 ps. Its ``electrical`` check
failed on the scan enable tree after the hold repair at global route, which
the compact's late slew repair cures. c3 added that repair, and it sped up
an SRAM address input past its hold margin.

c4 bounded the leaves' span instead. The far sinks got leaves of their own,
1,087 in all, and the power rose by 0.27 mW, and the bound also split the
``pclk`` tree's first level into 10. c5 kept c2's tree and sized up the 7
``inv_2`` leaf drivers whose leaves span over 150 um, and repaired hold
once more after the slew repair, on the global routes. Every timing check
passed, at 0.004 mW over c2.

c6 and c7 tested the two remaining levers of the builder. At a skew limit of
0.75 ns the builder built c5's tree again, since skew on purpose would move
registers further than their paths allow. At 320 um between tree cells the
tree was 8 levels shallower and its insertion 0.4 ns shorter, but the
builder drove 82 more leaves, and more of them with ``inv_4``, which cost
more than the 158 cells saved above them.

The final layout is c5, rebuilt by ``make LEVEL=ssw_lp`` to the same DEF
(sha256 78f81f06) in the project's build folder and in a clean clone.
