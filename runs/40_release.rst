Run 40: release bars, the kit's extra DRC rules and the second mutant draw
==========================================================================

``signoff run --release`` ran once on each level in the project's own
checkout at commit 358537b, whose ``runs/signoff.csv`` holds run 39's
figures, two levels at a time, with four jobs each::

   signoff run signoff/LEVEL.toml --release -j 4 --out build/signoff/LEVEL_release

Each read the layouts of run 39 by sha256 (the layouts of the later
commits are the same). All six passed, with nothing open::

   SIGNOFF PASS ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_stepb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_156: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_compact_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_lp: 31 passed; not applicable: rebuilt, levels, faults

They took 22, 23, 21, 22, 23 and 22 minutes. ``lock`` passed in each (3,
2, 3, 3, 3 and 3 items), and ``record`` found every figure within its band
of ``runs/signoff.csv``: 21 items for the base, 22 for stepping B, 21 for
the grade, 22 for A0, 22 for A1 and 21 for the low-power level.
``frozen`` passed stepping B's 6 items, the grade's 4, A1's 10 and the
low-power level's 4, and ``goals`` passed 5, 6, 9, 7, 7 and 10 items, the
low-power level's power of at most 23.0 mW among them. A1's first release
run stopped at its ``size`` and ``equiv`` checks, because A1's synthesized
netlist had not been built in this checkout (``make LEVEL=ssw_compact
a1-synth``); it was stopped by hand, the netlist was built (the same bytes
as run 39's), and the run above is the second.

The kit's DRC deck with its extra rules ran on each level's GDS, in the
same checkout, with two jobs each::

   signoff run signoff/LEVEL_drc.toml --only drc -j 2 --out build/signoff/LEVEL_drcx

Each passed, with 0 markers, on the base (3,838 s), stepping B (3,942
s), A0 (2,988 s) and A1 (3,058 s), for example::

   PASS  drc          3 of 3 items passed, 3838 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

and the base's deck log ends ``Number of DRC errors for maximum rule set:
0``. The grade's passed as well, 3 of 3 items in 3,939 s. A first run on
the grade's GDS was killed by the kernel for memory after 2,761 s
(``klayout exited with -9``), beside four other such runs and two release
runs, and was started again alone with A1's. A1's run above is on its final
GDS (04d78bd0). The deck had also passed on the A1 layout of commit
5b37cdc, whose wake splice run 38 mends, and a first run on the final GDS
was stopped by hand for memory. On the low-power level's GDS a first run
was stopped by hand for memory after 20 minutes, beside four other such
runs and A1's whole sign-off, and the second, started alone at 22:56,
passed with 0 markers in 4,022 s. Density was not checked on any level.

The second mutant draw ran on the base's RTL and bench::

   signoff run signoff/ssw.toml --only mutants --seed 2 -j 4 --out build/signoff/ssw_mutants_seed2

It passed its bars, 26 of 30 over all modules (86.7%, three more proved
equivalent) and 17 of 20 in control logic (85%, four more proved
equivalent). Seven mutants survived::

   survivor 8 (all): rtl/ssw_window.sv:87: u_window.spiral is never reset
   survivor 16 (all): rtl/ssw_record_writer.sv:596: u_record_writer.recram_last inverted in 'assign wake = ...'
   survivor 21 (all): rtl/ssw_tracker.sv:440: g_tracker[1].u_tracker.fetch_valid is never reset
   survivor 31 (all): rtl/ssw_sync_detect.sv:107: u_sync_detect.half_sum is never reset
   survivor 92 (control): rtl/ssw_demod.sv:305: u_demod.point_inside is never reset
   survivor 101 (control): rtl/ssw_loop.sv:284: u_loop.grant_prefetch[1] stuck at 0 ...
   survivor 110 (control): rtl/ssw_reset_sync.sv:14: u_apb_reset.meta_q is never reset

Five are the mutations that survived the same draw on release 1.4's RTL
and are argued equivalent in the verification document. 2/8 and 2/110 are
new. 2/8 was argued equivalent afterwards (argument E8): the stale spiral
after a core reset is overwritten at the edge where ``CTRL.enable`` rises,
before any word that a consumer takes. 2/110 keeps the first flop of the
APB reset synchronizer set through a ``presetn`` pulse in operation, so the
bridge can leave reset one ``pclk`` edge early, and the ``reset_apb`` run
checks ``apb_irq`` only up to the second edge after ``presetn`` rises. It
was given no check in this run, since a change of the bench would have
called for every level's sign-off again.
