Run 26: revision A1 with the tapped nets' wiring kept
=====================================================

Run 24's A1 routed the outputs of 14 of the 16 position-error registers
again below Metal5, so A1's sign-off ended open on Metal5 and Via4 (run
25). In this run those 14 nets keep their whole A0 wiring and gain only a
branch from their new pins, and A1 keeps every layer from Metal5 up. The
connection patch is run 24's, with the 14 nets now named in ``# tap``
lines; the cells, spares and connections are the same.

How a tapped net is routed
--------------------------

``8_2_scratch`` holds a tapped net's A0 pins and shapes as a special net of
another name, as it holds every other net, except for one piece of its
wiring: the shapes on one of Metal2 to Metal4 that touch each other,
nearest the new pins' cells. That piece becomes a block pin of the net,
and the net's regular part holds only that pin and the new pins, so the
router routes just the branch. The pieces are small: 3 to 7 shapes a net,
with 46 to 83 shapes held. ``8_4_route`` writes the net's A0 wiring word
for word and appends the branch, and the wire comparison checks both::

   hold_wires: read build/ssw_compact/6_final.def: 14 tapped nets keep their wiring
   hold_wires: tapped net net6045: A0 wiring kept, 26 branch shapes added, 1 patches over A0 metal left out
   hold_wires: 136 changed nets routed, 69485 held nets compared
   hold_wires: PASS

Three things of the router's had to be met on the way, each seen in a
trial:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Every Metal2 to Metal4 shape of a tapped net as its port, and the
       cuts between them left out of the scratch design (a special net
       takes no rectangle on a cut layer)
     - 138 ``Apart`` markers: the router wires every piece of a port, and
       without the cuts the shapes on three layers made many pieces
   * - One piece as the port
     - 1 marker: a minimum area of ``net6056``'s branch on Metal4, which
       the router judges with the port taken away (``DRT-9952``). It lies
       wholly on the port, where A0's own Metal4 stands
   * - The same
     - The router laid ``RECT`` patches over the ports, which no wire of
       theirs covered (``DRT-9989``: 72 on ``net6055``); the splice leaves
       out the 37 that lie on A0 metal

``8_3_route`` now counts a minimum-area marker of a tapped net alone that
lies wholly on its port apart, and names it; every other marker counts.
The scratch design of the first trial, routed again with that rule, still
fails with 138 markers, none of them excused::

   route_changed: 138 routing violations, and 0 on the A0 wiring of tapped nets
   route_changed: FAIL: the changed nets are not clean

The wire comparison's self-test (``make a1-hold-selftest``) gained a
tapped net that keeps its wiring and gains a branch, which passes, and one
whose Metal5 wire moved, which fails::

   hold_wires: FAIL: tapped net u_record_writer._1305_ does not keep its A0 wiring

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (14 nets routed again)
     - This run
   * - Nets routed
     - 136 changed, 69,485 held
     - 136 changed (14 of them branches), 69,485 held
   * - New wiring
     - 20.0 mm: Metal2 1.31, Metal3 11.11, Metal4 7.62 mm, 1,414 vias
     - 17.3 mm: Metal2 1.09, Metal3 9.35, Metal4 6.84 mm, 1,212 vias
   * - Router
     - 0 markers, 0 antenna violations
     - 0 markers, 1 minimum area on a port counted apart, 0 antenna
       violations, 17 to 23 s
   * - Metal5 and Via4
     - 14 nets give up their shapes
     - A0's, shape for shape
   * - Flow's setup, slow corner
     - +0.403 ns
     - +0.344 ns (``u_regs.resp_rdata[5]``)
   * - Flow's hold, fast corner
     - +0.058 ns
     - +0.058 ns
   * - Pins over 0.7 ns in the flow
     - 2 at 0.70 ns
     - 2 at 0.71 ns, on one net (``u_regs._4298_`` to
       ``spare_c18_xor2_1_0/A``)

The layout is that of commit db937ca: DEF ``b757bca1``, GDS ``37ec1002``.
The build is repeatable: a second build in another folder gave the same
files, byte for byte.

Whole sign-off
--------------

``make LEVEL=ssw_compact signoff-a1`` ran the whole sign-off of this layout
with ``--record`` and four jobs, beside other runs, with every check of
the project's own, the records and the views; it took 80 minutes and exited
0::

   PASS  frozen       10 of 10 items passed
   SIGNOFF PASS ssw_compact_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=24.099 period_ns=7.2727 setup_slack_ns=0.010624 hold_slack_ns=0.052787 ...

``frozen`` found 0 changes in A0's base layers, pins, pin order, outline,
Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2. ``equiv`` proved
7,042 of 7,042 next states equal to the resynthesized A1 RTL, and ``rtl``
6,359 of 7,042, with the rest, in the trackers' multipliers, covered by 64
random runs of 20,000 cycles, as in run 25. The rows went into
``runs/signoff.csv`` in place of run 25's.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run 23)
     - A1, run 25
     - A1, this run
   * - Setup, slow corner
     - +0.767 ns
     - +0.079 ns
     - +0.011 ns (``u_regs.resp_rdata[5]``, func; +0.0106 in shift)
   * - Hold at 60 ps, fast corner
     - +0.053 ns
     - +0.053 ns
     - +0.053 ns
   * - Worst transition
     - 0.597 ns
     - 0.770 ns
     - 0.778 ns (``spare_c18_xor2_1_0/A``)
   * - Port skew, ``clk``
     - 0.052 ns
     - 0.054 ns
     - 0.054 ns
   * - Power, workload
     - 24.09 mW
     - 24.10 mW
     - 24.10 mW
   * - Wire
     - 2.637 m
     - 2.651 m
     - 2.652 m
   * - Frozen items
     - not applicable
     - 8 of 10, Metal5 and Via4 open
     - 10 of 10

The worst setup path is the read of bit 5, a crossing from the bridge's
``pclk`` registers under the 7.2 ns bound. ``u_regs._4298_``, the read
multiplexer's last gate, a ``nand3_1`` beside the register, drives 55.6 fF
to the splice in c18, about 260 um away, in 0.80 ns at 0.78 ns of
transition, and the splice's ``mux2`` drives 56.8 fF back to the register's
D. Run 25 had 55.1 and 51.8 fF on the same two nets. c18 is the cluster
nearest the register, so the margin stays small with any routing of this
splice.

Every check of the project's own passed: scan shift 8 of 8 chains,
four-state reset on the A1 RTL and netlist, clock gating 95.9%, clock skew
0.196 ns and insertion 2.241 ns, hold buffers 1.29%, idle 11.05%,
utilization 70.36% at A0's floorplan with the spare area beside it, the
floorplan check with 950 spares counted and the use of 58 of them, and the
proof of the final netlist against the A1 RTL (``make equiv-a1-final``,
EQUIVALENT in 143 s). The abstract matched A0's::

   compare_lef: 1 macro compared, 215 items pass, 0 misses

The spare cells used and left are those of run 25, since the patch is the
same: 56 gates and 2 flops in 11 of 38 clusters, 664 left.

The kit's DRC deck with the extra rules (``signoff run
signoff/ssw_compact_a1_drc.toml --only drc``, 862 rules) found 0 markers on
this GDS in 3,190 s, beside other runs.
