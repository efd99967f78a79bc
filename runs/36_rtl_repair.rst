Run 36: two RTL repairs, and every level laid out again
=========================================================

Commits 6c1d22c to 39492a5. Two defects of the RTL of release 1.4 were
repaired, so the base, stepping B, the grade, the compact's A0 and A1 and
the low-power level were all built again from the new RTL (commit 6c1d22c).
The layouts and figures here are the flow's own, from the project's
checkout. Run 37 is the sign-off of the same layouts from a clean clone.

The bridge's core reset flag
----------------------------

The flag that tells the APB bridge of a core reset was a reset synchronizer
cleared at once by the raw ``rst_n``, and its output fed the decode of
``apb_ready``, ``apb_slverr``, the 32 ``apb_rdata`` flops and ``req_idle``.
A fall of ``rst_n`` near a ``pclk`` edge therefore changed the D inputs of
those flops at once, each through its own path, and the master could see
``apb_ready`` with ``apb_slverr`` low and a partly cleared word. A
simulation without delays cannot show this, and the sign-off's crossing
entry of scheme ``reset`` for ``rst_n`` had listed the path with the
synchronizers.

The flag is now ``rst_n`` sampled on ``pclk`` through two plain flops
(``core_flag_meta``, ``core_up``), with no reset, so that ``presetn`` leaves
it alone. The bridge takes the core's response at one edge and raises
``apb_ready`` two edges later, OKAY with the taken word only if the flag,
which then shows ``rst_n`` at the taking edge, still shows the core up. The
core clears its response no sooner than two ``clk`` cycles after the fall,
so a word that ends OKAY was taken whole. A transfer that reaches the core
takes two ``pclk`` cycles more than before (register access 9 cycles with
the setup phase).

The blanket entry was replaced by a ``synchroniser`` entry from ``rst_n`` to
the sequencer's ``u_core_reset.stage1`` and the flag's
``u_apb_bridge.core_flag_meta``, and a ``reset`` entry for ``presetn``
alone. The crossing check with these entries::

   signoff run signoff/ssw.toml --only crossings -j 4 --out build/signoff/xold

on release 1.4's base layout (rebuilt byte for byte, DEF 9725e3d0) failed::

   FAIL  crossings    6 of 8 items passed, 76 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_apb_bridge.u_core_flag.sync_q (pclk).

and on the repaired base passed, 8 of 8 items. The crossing list of the
repaired base holds ``rst_n`` only into ``u_apb_bridge.core_flag_meta``
(pclk) and ``u_core_reset.stage1`` (clk).

The testbench's ``reset_core`` run now also drops ``rst_n`` at 285 phases
0.7 ns apart across table reads, register reads and writes, from the first
access cycle to a ``pclk`` cycle past ``apb_ready``. Each transfer must end
with ``apb_slverr`` high and ``apb_rdata`` 0, or OKAY with its right word
only if ``rst_n`` was high at the edge two before ``apb_ready`` rose. On the
repaired RTL 111 phases ended OKAY and 174 with the error, 29 of them in the
last ``pclk`` cycle before the response was taken. A bridge that finishes one
edge after taking the response, in a scratch copy, failed with ``read of
WIN_FIRST ended OKAY with 0x0, expected 0x56fccde6``.

The spiral of words handled while the windows are stopped
----------------------------------------------------------

``ssw_window`` tagged every word with the scheduler's spiral register, which
keeps the last s while ``CTRL.enable`` is low and becomes 0 only at the end
of the cycle in which it rises. The demodulator keeps the tag of each
interval's first valid word, so the first points that the record writer saw
after a rise carried the old s, and a cause-1 drop named it. The window
unit now gives the demodulator a tag spiral, that of the open window, s + 1
for a closing word and 0 for every word handled while the windows are
stopped, and ``STATUS.s`` reads the same tag. The sync detector and the loop
keep the plain spiral, that of the window a closing word closes.

A first version of the mend gave the closing word s + 1 on the one tag that
the sync detector also reads, so a mark taken from a window's closing word
was filed under the next spiral. No bench run took a mark from a closing
word, and the bench passed. The ``phases`` run now takes such marks in an
even and an odd window, and fails on that version::

   BENCH FAIL frequency word for spiral 4: saw 0x800643, expected 0x7fffe9 (timing error -23, mark time 0x2acc0)

The ``window_close`` run now also disables the block at eight spirals and
streams a strong envelope across the next rise. The old RTL failed it::

   BENCH FAIL LAST_DROP after CTRL.enable rose reads 0x541 with apb_slverr 0, expected 0x1

and the repaired RTL passes with ``LAST_DROP`` = 0x001 and ``STATUS.s`` = 0
in every round. The bench keeps its eleven runs, since the sign-off's design
check allows twelve and A1 adds one.

Outline and pins
----------------

The repaired RTL synthesizes to 843,086 um2 of cells against 837,496, and the
base's floorplan, sized for 54%, grew by one row to a 1,814.40 x 1,209.60 um
die, over the die area goal of 2,181,100 um2, while ``place_pins`` moved
every pin with the netlist. The base now takes the height of its outline at
RTL freeze, 1,205.82 um (53.85% at floorplan), and the base and the compact
place their pins from tables written by ``scripts/pin_table.py`` from
release 1.4's pin stage, so that both keep their place and abstract.

Revision A1
-----------

The new A0 routes differently, so the A1 connection patch was derived
again. The generator stopped on the new A0, one cause at a time: the valid
register's output and the register file's wake reach Metal5, four decode
terms had no net below Metal5 within the fanout limit, the address bits
reach Metal5 only, and a buffered copy of an error bit was a port net. It now taps the valid register's output like the error outputs,
splices at the input of a buffer, or of an OR gate for a splice that ORs a
term in, builds a missing term from spare gates, taps a term net on Metal5
where it has no other, and keeps ports out of the taps. Routed rounds named
the spares whose pins A0's wiring shuts in. The first routed
A1 left pins at 0.80 to 0.83 ns of transition on the flow's extraction:
the term ``addr_7_not_6`` on a ``nor4_1`` tapped 75 um away, ``word_2`` on
a ``nor2_1`` with seven loads, and the new ``revision`` net, a ``mux2_1``
driving four splices 473 um of wire apart. The generator now leaves a term
whose driver reaches less than a tap's length to the spares, takes the net
whose driver has the most reach to spare, prefers a ``mux2`` on the spliced
read data, and buffers a new net by its wire past every load. No net needs
a stage of its own, so ``eco/a1/staged_nets.txt`` names none. On the
compact with its narrower margins, three routed rounds named three blocked
spares, which ``eco/a1/blocked_spares.txt`` now holds.

The committed patch (after the attempts below) uses 65 spare gates and 2
spare flops in 14 of the 38 clusters, changes 153 nets and routes 88 of
them again, and 15 tapped nets keep their whole A0 wiring with a branch. It derives again byte for byte (``make
LEVEL=ssw_compact a1-derive``) and is proved equal to the A1 RTL (``make
LEVEL=ssw_compact equiv-a1``, PASS). The route had 0 violations and 0
antenna violations on the changed nets, and the held-wire comparison
passed.

Layouts
-------

The flow's timing of each final layout (slow corner for setup, fast for
hold, at the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - DEF
     - GDS
   * - ``ssw``
     - +0.771
     - +0.053
     - fe1124d9
     - 7d1a6bee
   * - ``ssw_stepb``
     - +0.771
     - +0.074
     - 9bbb3209
     - 6e1a3a7d
   * - ``ssw_156``
     - +0.552
     - +0.059
     - f6dd7ed4
     - 26f66752
   * - ``ssw_compact`` (A0)
     - +0.711
     - +0.067
     - 68112da7
     - 74a76b1c
   * - ``ssw_compact_a1``
     - +0.056
     - +0.067
     - d7b2b7cf
     - 3284b1bc
   * - ``ssw_lp``
     - +0.774
     - +0.066
     - 7208ff3c
     - 392cb455

The DEF and GDS columns are sha256 prefixes. A0 and A1 are those of the
compact's narrower margins below.

The compact's margins
---------------------

With the base's east and west core margins of 20 sites, the compact's
fixed die left the repaired RTL's cells and SRAMs at 70.71% of the core,
and the test command's floorplan check failed against 70% +- 0.5::

   MISS  utilization: 70.71% of a 1612303 um2 core, target 70.00% +- 0.50

The die cannot grow a row within the 1.67 mm2 slot, and narrower east and
west margins are the plan's own lever for the compact's utilization. The
compact now keeps 10 sites (4.8 um), for a core of 1,572.00 x 1,031.94 um
at 70.28%. The floorplan check's blockage test then missed the new SRAM
channels by a rounding of the micron sums, and now allows half a database
unit. The margin is a level setting, and the four other levels rebuilt
byte for byte.

A1 on the narrower A0
---------------------

A1 was derived again on the new A0. Its first route missed setup by
0.486 ns in the flow on ``u_regs.resp_rdata[5]``, whose A0 path from
``u_apb_bridge.hold_addr[8]`` arrives at 5.94 ns of the 7.2 ns bound. The
splice stood in c12, 261 um from the register, behind a stage in c19, and
took 1.35 ns. Three attempts followed, each from the paths:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow setup (ns)
   * - 1
     - bit 5 takes both of its reads through one mux, with the select formed
       beside it
     - +0.086 on ``resp_rdata[5]``
   * - 2
     - bit 5 placed first in the greedy placement, which the annealing
       then moved back to c12
     - +0.075 on ``resp_rdata[5]``
   * - 3
     - bit 5's splice weighs ten times the others, so it takes c19's one
       free ``mux2``, 125 um from its register, and a tap's stage never
       stands in the tap's own cluster
     - +0.056 on ``resp_rdata[0]``

A trial sign-off of the slack and electrical checks on attempt 1
(``signoff run signoff/ssw_compact_a1.toml --only slack,electrical``) read
-0.192 ns against the flow's +0.086, as run 26 read +0.011 against +0.344.
Giving every read data splice a larger weight made it worse (-0.193 ns in
the flow on ``resp_rdata[0]``), because the clusters round the read data
registers hold only three ``mux2`` and ``xor2`` cells between them for
four splices. Attempt 3 is the committed patch; its worst pin on the flow's
extraction is under 0.7 ns.
