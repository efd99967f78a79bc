Run 24: the A1 metal change on A0's database
============================================

Revision A1 adds the position limit interrupt and ``REVISION`` to the
compact by rewiring spare cells of A0's signed-off database (run 23). The
change is a committed patch of connections, derived from A0's netlist and
layout by ``eco/a1/derive_patch.py`` and proved equal to the A1 RTL before
layout (``make equiv-a1``). ``make LEVEL=ssw_compact a1`` applies it,
routes the changed nets alone on Metal2 to Metal4 with every other wire
held as a special net, splices them back and compares every other wire
with A0's.

What decided the structure
--------------------------

The first patch took the limit decode from the outputs of the
position-error registers, as planned. Routed, the wire comparison failed:
18 changed nets had run on Metal5 in A0 and lost those shapes, among them
the outputs of 14 of the 16 error registers, which also reach the learning
logic and the port buffers at the east edge::

   hold_wires: FAIL: changed net net6045 lost its wiring on Metal5 Via4, which the base layers must keep

Three ways to keep those shapes were tried:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Keep a tapped net's wiring as held shapes under its own name and
       route only its new branch to the old pin nearest it
     - The router found no access point on 23 pins, the old pins among
       them, under the net's own held shapes (``DRT-0073``)
   * - Keep a tapped net's wiring as regular wiring, with its Metal5 and
       Via4 shapes held
     - 37 minimum-area markers at the held vias, and the router changed the
       old wiring of 26 of the 38 tapped nets
   * - Register the limit flag from the error registers' inputs, which stay
       below Metal5, in a new RTL register beside ``srv_pos_err``
     - Proved equal to that RTL, routed clean, but about 2.1 ns short of
       setup with the nearest spare flop on the loop's clock tree 370 um
       away, and still about 0.5 ns short with one beside the registers:
       those inputs have 1.0 ns to spare in A0, and the decode takes four
       gate levels

The change therefore taps the error registers' outputs, and the patch
names the 14 nets that give up their Metal5 and Via4 shapes (``# metal5``
lines). The A1 RTL went back to the plain decode. Every other net that the
patch touches stays below Metal5: the generator refuses any other, and
three register-file terms (the register write, address bit 6, write data
bit 5) are taken from other nets of the same function.

Pin access and transitions
--------------------------

With every other wire held, the router found no access point on eight
open spare pins that A0's wiring crosses, mostly the outputs of
``inv_1`` cells. They are listed in ``eco/a1/blocked_spares.txt`` and left
out.

The first routed A1 missed setup by 0.211 ns in the flow at
``u_regs.cnt_invalid[15]``: a ``nor2_1`` of A0 that drove one load next to
it now also drove a spare 430 um away, at 1.22 ns of transition. The
generator then gave a tap of a weak A0 driver a spare stage of its own, a
buffer or an inverter pair, near the driver. The whole sign-off of that
layout still failed::

   FAIL  slack        37 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.27219 ns (at least 0), u_apb_bridge.hold_addr[8]$_DFFE_PP_/Q to u_regs.resp_rdata[7]$_DFFE_PP0P_/D
   FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst spare_c28_buf_4_0/A 0.8692 ns (at most 0.8)

The splice of ``resp_rdata[7]`` stood in c19, 210 um from the register,
with its tap stage in c11 the other way, and a ``nand3`` of the decode
drove a repeater 223 um away because its own cluster had no buffer left.
The flow's timing had read +0.141 ns there, about 0.4 ns better than the
sign-off. The placement now weighs the wire to a spliced register four
times, counts a net of A0 once for each cluster that it reaches, so that
the ones and zeros gates of the same bits share a cluster, and gives a net
tapped from several clusters one stage near its driver. Two nets still
over 0.7 ns in the flow's final report (the bar that leaves room for the
sign-off's larger capacitance) are named in ``eco/a1/staged_nets.txt``.
``signoff run signoff/ssw_compact_a1.toml --only slack,electrical`` then
passed: setup +0.079 ns, hold +0.053 ns, every transition within 0.8 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - A1
   * - Patch
     - 386 lines: 56 nets created, 130 pins disconnected, 186 pins
       connected, 14 nets named as giving up Metal5
   * - Spare cells used
     - 56 gates and 2 flops in 11 of 38 clusters
   * - Nets routed
     - 136 changed, every one routed, 69,485 held
   * - New wiring
     - Metal2 1.31 mm, Metal3 11.11 mm, Metal4 7.62 mm, 1,414 vias
   * - Router
     - 0 markers, 0 antenna violations, 13 s
   * - Wire comparison against A0
     - PASS, 14 nets give up Metal5 and Via4 as declared
   * - Patch proof
     - EQUIVALENT, 1,037 of 1,037 points, 88 s; the case with address bit
       6 for bit 7 fails at ``apb_rdata[0]``

Timing on the extracted wires of the flow's final stage, before sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run 23)
     - A1
   * - Setup, slow corner
     - +0.654 ns
     - +0.403 ns (``u_regs.resp_rdata[5]``)
   * - Hold, fast corner
     - +0.058 ns
     - +0.058 ns (the same SRAM input)
   * - Pins over 0.7 ns of transition
     - none
     - 2 at 0.70 ns
