Run 1: first placement of the full design
=========================================

The first synthesis of the whole RTL (``TRACKERS`` = 2) was taken through
floorplan, scan replacement, global placement, stitching and detailed
placement at 7.2727 ns.

Synthesis gave 59,548 cells and 7,038 registers, with 838,933 um2 of cells
and 296,931 um2 of SRAM. That is nearly twice the planned 32,000 cells. The
largest units are the sync detector (12,426 cells), each tracker (about
9,650), the demodulator (9,207) and the loop (8,889). Three trackers would
add about 9,650 cells and move the count further from the plan, so
``TRACKERS`` stays at 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - Global placement
     - +0.60
     - 0
     - 53.65% (synthesis area)
   * - Detailed placement, after repair
     - +0.64
     - 0
     - 60.3%

Slow corner, ideal clocks, 5% derate and 0.22 ns setup uncertainty. The
worst paths by unit were ``u_demod`` to ``u_demod`` (+0.66 ns), ``u_regs`` to
``u_sync_detect`` (+0.71 ns, the template registers into the correlators)
and the trackers' multiply stage (+0.80 ns). No RTL change was needed for
the placed-timing target of -0.36 ns.

Flow faults found on the way
----------------------------

These were met while the flow was brought up, before the RTL was complete.

- Scan replacement by ``swapMaster`` failed with ODB-0045, because the scan
  flop has two more pins than its plain twin. Each flop is now destroyed and
  recreated under its own name, its nets reconnected and SCE tied to
  ``scan_en``.
- The grid failed with PDN-0179 twice. Metal1 rails and Metal5 straps are
  both horizontal, so the rails now connect to TopMetal1. Metal5 straps at a
  50.4 um pitch sat on rails of the other net and blocked their via stacks,
  so the pitch is 49.14 um (13 rows) with each strap centred between rails.
- The sign-off command read the stock platform's technology LEF, whose via
  rules differ from the kit's (ODB-0421). ``signoff/ssw.toml`` now names the
  kit's LEFs under ``[platform]``.
- The floorplan check read 52.19% utilization because the floorplan stage
  removed 3,395 synthesis buffers after it had sized the core. Buffer removal
  moved to the start of global placement, and the floorplan reads 53.65%.
