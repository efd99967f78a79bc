Run 38: the core reset flag's wrapper, read data spare clusters and A1's extraction
=====================================================================================

The layouts of run 37 left two faults. The bridge's core reset flag was
written as two inline flops outside the synchronizer wrappers, and revision
A1 failed its sign-off on setup (-0.200 ns at ``u_regs.resp_rdata[0]``) and
on the parasitics of ``net13970``. This run mends both, and every level was
laid out or derived again from the new RTL (commit 906f694, the frozen RTL).

The core reset flag
-------------------

``ssw_sync_cell`` clears on its reset, while the flag must have none, so
that ``presetn`` leaves it showing the core as it is. The flag now goes
through a new wrapper without a reset, ``ssw_sync_flag`` (instance
``u_apb_bridge.u_core_flag_sync``), whose two flops behave exactly as the
inline ones did. The crossing entry of scheme ``synchroniser`` for
``rst_n`` names the wrapper's first flop::

   signoff run signoff/ssw.toml --only crossings -j 4

On run 37's base layout (rebuilt byte for byte, DEF fe1124d9), with the new
entry, the check failed::

   FAIL  crossings    6 of 8 items passed, 30 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_apb_bridge.core_flag_meta (pclk).
           fail synchroniser/rst_n: u_apb_bridge.u_core_flag_sync.meta_q: matches no crossing that an earlier entry has not taken

On the new base layout (DEF fc21388c) it passed, 8 of 8 items.

A1's partial extraction
-----------------------

The extraction of run 37's A1 gave ``net13970`` two pieces. Its SPEF
joins the driver ``rebuffer13986/X`` to six loads, and the new load,
``spare_c03_nand2_1_1/A``, hangs on four nodes that reach no other::

   24 *133615:A *25576:164 40.2728
   25 *25576:164 *25576:170 42.1208

The A1 branch of this tapped net ended in a ``Via2_YX`` at (685130,
184800), on a Metal2 patch of A0's wiring that runs from 184425 to 184945.
A0's own Metal2 of the net there is a via stack at (685130, 184380) and the
patch. The extraction builds a net's wire graph from the points and centre
lines of its wires and vias, and a branch that lands on a patch or a via's
enclosure overlaps the metal but meets neither, so it became an island
although LVS and routing saw connected metal. Every other tapped net's
branch ended on a point or a centre line of its A0 wiring. The 5 nm
rectangles that the router adds beside some vias were not the cause: A0's
own wiring of ``net13970`` holds one and extracts whole, and so did
``net11814``'s branch with two.

The splice of the held-wire stage now joins each piece of a branch that
lands on A0 metal off the A0 graph with a wire from the landing point to
the nearest point of that graph, inside the metal already there, so that
no shape changes. Its comparison fails on any branch piece that joins the
A0 graph nowhere. On run 37's A1 the new comparison failed on exactly this
net, and with the join every net extracted whole::

   hold_wires: FAIL: tapped net net13970: the branch piece at (669600 145740) on Metal1 lands on A0 metal off its wiring at (685130 184800) on Metal2, an island of the extraction's wire graph
   hold_wires: tapped net net13970: A0 wiring kept, 15 branch shapes added, 1 patches over A0 metal left out, 1 joins inside A0 metal
   PASS  parasitics   3 of 4 items passed, 120 s
           fail pending/*: nothing fails under the pending row ssw_compact_a1:parasitics: remove the row

On the new A1, two tapped nets (``net4525`` and ``net6088``) landed the
same way and were joined. ``make a1-hold-selftest`` holds both cases: a
branch on a patch fails the comparison, and the spliced branch with its
join passes.

The transition record failed on run 37's A1 for another reason. Its three
"loaded drivers without parasitics" were spare tie cells whose every load
the patch had moved off, and the record counted a driver's own pin as a
load. It now counts load pins only, and it also fails on a partly extracted
driver, which it did not check before. On run 37's A1 it fails on the
island (``1 drivers have partial parasitics ..., first
rebuffer13986/X``), and it passes on the same layout with the join.

Read data spare clusters
------------------------

A1's reads of ``REVISION`` and of interrupt bit 5 are spliced at the D
inputs of the register file's read data registers, on paths from the
bridge's held address that use about 5.9 ns of their 7.2 ns bound. The
grid's clusters round those registers held three free ``mux2`` and
``xor2`` cells for four splices, so splice gates stood 190 to 260 um away.
A0 now carries two more clusters of the grid's mix, placed after global
placement as near as they fit to the centre of the 33 read data and error
registers and fixed there (``spare_c38`` and ``spare_c39``, 686 um2),
after which detailed placement moves the cells under them::

   spares: spare_c38 at (887.52, 396.90) um, 2 um from the centre of 33 registers
   spares: spare_c39 at (887.52, 408.24) um, 10 um from the centre of 33 registers

The floorplan check counts 40 clusters of 25 cells, all unused, and the
worst distance from a row point to a cluster stays 177.5 um.

The derived patch takes the four splices, the bit 5 read select and the
status flop from c38 and c39. The first routed round named six spare
outputs that A0's wiring shuts in (``eco/a1/blocked_spares.txt``), and the
second routed with 0 violations on the changed nets and 0 antenna
violations.

The wake splice
---------------

That patch's equivalence proofs failed. ``make equiv-a1`` (A0's netlist
with the patch against the A1 RTL) and ``make equiv-a1-final`` ended
undecided, with no compare point compared::

   equiv: verdict INCONCLUSIVE (exit 2) in 275 s, peak 2199 MB
   equiv: 0 of 1037 compare points compared (86 outputs, 924 macro pins, 27 register inputs)
   equiv: no proof because no proof and no difference was found: open at _8791_[5]:data; no relation between the registers was found

A budget of 1,200 s ended the same way, and run 37's A1 still proved
equal in 55 s. The cause was the splice of the register file's wake. Its
enable net and the nets behind it reach Metal5, so the generator moved the
splice back through the OR gate ``_2687_``, whose output ``_2294_`` also
feeds the record writer's clock gate: the limit event would have opened
that gate as well. The gate-level simulation of the A1 bench on that final
netlist passed every run, so only the proof caught it. The generator now
passes a driver only where its output has no other load, and goes on
through a NAND gate by ANDing the inverted term into one of its inputs::

   derive: _2294_ at remap15034/A reaches Metal5 and has 2 loads, so no splice passes its driver
   derive: u_cg_regs._04_ reaches Metal5, so the splice moves from remap15034/B to u_cg_regs._09_/B
   derive: wake is spliced behind an inverting gate, so wake ANDs the inverted term in

With this patch ``make equiv-a1`` passed in 62 s, and ``make
equiv-a1-final`` passed on the routed A1. The committed patch uses 66
gates and 2 flops in 13 of the 40 clusters, changes 151 nets, routes 85
of them again, and taps 10 nets that reach Metal5. It routed at the first
round with 0 violations and 0 antenna violations on the changed nets. A
quick sign-off of A1's slack, parasitics and electrical checks gave setup
+0.645 ns and hold +0.077 ns, with every net extracted.

The grade's SRAM clock tap
--------------------------

With the new RTL the grade's repairs put inverter pairs on the table SRAM
outputs, and the clock tree stage stopped, because its search for the
registers that an SRAM's read data reaches followed buffers only. It now
follows inverters too. The other levels' trees came out as before.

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
     - +0.919
     - +0.075
     - fc21388c
     - 9d07afbb
   * - ``ssw_stepb``
     - +0.919
     - +0.074
     - 2322b837
     - 4e8a7243
   * - ``ssw_156``
     - +0.487
     - +0.039
     - 4462f344
     - 21341ea8
   * - ``ssw_compact`` (A0)
     - +0.807
     - +0.082
     - 166afdac
     - 682d0708
   * - ``ssw_compact_a1``
     - +0.566
     - +0.082
     - 51714569
     - 04d78bd0
   * - ``ssw_lp``
     - +0.891
     - +0.078
     - fb7bddd8
     - 511ce76c

The DEF and GDS columns are sha256 prefixes. The grade's row is that of
commit e3b0be7, which repairs its slew on the global routes as the compact
does (run 39 gives the cause). Its first layout of this run (DEF
3eb5d6a5) had +0.494 ns and +0.047 ns.
