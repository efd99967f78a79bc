# Bentbill-SSW

Bentbill-SSW is the spiral self-servo-write demodulator of a hard disk
drive's servo controller chip. While the drive writes its final servo
wedges, the block reads the pre-written spirals as the head crosses them.
It takes eight 6-bit ADC samples every cycle, detects the sync marks, fits
each crossing's diamond envelope, and drives a frequency word to the
write-clock synthesizer and a position error to the servo processor, both
corrected from learned repeatable-error tables. It is one flat hard block,
`ssw`, in IHP SG13G2 at 137.5 MHz, with 59,305 synthesized cells and six
256x32 SRAMs on a 1,808.73 x 1,205.82 um die.

![Routed layout of ssw](doc/ssw_routed.png)

**Release 1.0 is commit a30d5ca.** From a clean checkout of that commit,
`make signoff` rebuilt both revisions, and both passed the whole sign-off
and every check of the project's own (run 11). Both also passed
`signoff run --release` (run 12), and the kit's full DRC deck found no
marker on either GDS (run 10). Later commits add documents, run records,
CI steps and a fallback for the GDS merge's Python; none changes the RTL,
the constraints, the flow or ECO scripts, or the sign-off configuration.
Two revisions are delivered:

- Stepping A, the base: `SIGNOFF PASS ssw`, level `signoff/ssw.toml`.
- Stepping B, an ECO on the base's signed-off routed database with 60 ps
  of hold uncertainty and a 0.8 ns transition limit: `SIGNOFF PASS
  ssw_stepb`, level `signoff/ssw_stepb.toml`. It added 421 cells and resized
  44, none moved, which is 0.66% of the base's instances, and it is proved
  equivalent to the frozen RTL.

The RTL is frozen at commit 21ec334. The block is flat, so the sign-off
timing is the block's own.

## Targets and results

Slow corner 1.08 V, 125 C, with 5% OCV; hold also at the fast corner. All
figures come from run 11 (`runs/11_clean_signoff.rst`), the clean-checkout
`make signoff` of commit a30d5ca, from the sign-off command unless the
last column names a check of the project's own.

| Target | Stepping A limit | Stepping A | Stepping B limit | Stepping B | Measured by |
|---|---|---|---|---|---|
| Setup WNS, func and shift, every corner | >= 0 ns | +0.794 ns | >= 0 ns | +0.793 ns | sign-off, slack |
| Hold WNS, every corner | >= 0 ns at 40 ps | +0.075 ns | >= 0 ns at 60 ps | +0.071 ns | sign-off, slack |
| Port budgets (2.9, 3.3, 3.6, 8 ns) | met | met, port skew 0.058 ns | met | met, port skew 0.058 ns | sign-off, slack and clocks |
| Max transition, slow corner | <= 1.2 ns | 0.916 ns | <= 0.8 ns | 0.731 ns | sign-off, electrical; worst pin by `make slew-record` |
| Clock skew, clk, with SRAM clock pins | <= 0.6 ns | 0.142 ns | <= 0.6 ns | 0.142 ns | `make clock-tree` |
| Clock insertion, clk | <= 2.7 ns | 2.349 ns | <= 2.7 ns | 2.349 ns | `make clock-tree` |
| Flops behind clock gates | >= 85% | 95.9% | >= 85% | 95.9% | `make clock-gating` |
| Hold buffers | < 8% of cell area | 1.22% | < 8% of cell area | 1.51% | `make hold-buffers` |
| Static IR drop | <= 3% per rail | 0.059% | <= 3% per rail | 0.059% | sign-off, ir |
| Idle power over full-load power | <= 12% | 10.60% | <= 12% | 10.60% | `make idle-power` |
| Utilization at floorplan | 54% | 53.58% | same floorplan | 53.58% | `make utilization` |
| Die area | <= 2,181,100 um2 | 2,181,003 um2 | frozen | 2,181,003 um2 | sign-off, goals |
| Instances touched by the ECO | | | <= 4% | 0.66% | sign-off, frozen and goals; `make eco-report` |
| Fit latency | <= 600 cycles | 113 cycles | same | 113 cycles | bench `workload` |
| Crossings dropped | 0 | 0 | same | 0 | bench `workload` |
| Crossing interval presented | <= 300 cycles | 275 cycles | same | 275 cycles | bench `workload` |
| Sync mark to frequency word | <= 12 cycles | 12 cycles | same | 12 cycles | bench `workload` |
| Cells | <= 64,000 | 59,305 | same RTL | 59,305 | sign-off, size |

Power on the workload is 24.3 mW at the typical corner in both revisions.
Coverage reaches 99.1% of lines and 97.9% of branches, and the mutants 93%
over all modules and 95% in control logic (`doc/verification.rst` answers
every survivor). The kit's full DRC deck, extra rules included, found no
marker on either revision's GDS (run 10).

## Open items

- Density rules were not run on either revision. The block carries no
  metal fill, so the chip's fill step must cover it.
- Eight mutants of the two draws survive and are argued equivalent at the
  ports rather than caught (`doc/verification.rst`). One of them holds the
  record writer's clock enable open, which changes only the idle power,
  and no bench check can see it.
- The clean-checkout run compared no lock, because its clone lay outside
  the project's folder. The lock passed in the release runs and in CI.
- There is no `signoff/pending`, because no sign-off check is open.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement (synthesis, floorplan, pins,
SRAM placement, power grid, scan replacement, global placement, scan
stitching, detailed placement), the equivalence proof of that netlist
against the RTL, the early sign-off of the placed design, and the floorplan
and scan check with its self-test. It then builds the base to GDS and the
stepping B ECO from it, compares the ECO's SRAMs and grid with the base,
reports the touched instances, and runs the self-tests of the stepping B
checks. It takes about 11 minutes.

| Target | What it does |
|---|---|
| `make place` | synthesis through detailed placement |
| `make gds` | the base through clock tree, routing, fill and the merged GDS, about 80 s |
| `make eco` | stepping B from the base's final database: repair, routing, final database and GDS, about 40 s |
| `make views`, `make views-stepb` | hand-off views of one revision: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make views-all` | both revisions' views, and the check that their abstracts are interchangeable |
| `make signoff` | rebuilds both revisions, runs the whole sign-off of each with `--record`, every check of the project's own, and the path and transition records; fails if any of them failed |
| `make scan-shift`, `make reset-xcheck`, `make clock-gating` | scan shift through every chain, four-state reset check, clock-gated share |
| `make measures` | clock tree, hold buffers, utilization, idle power |
| `make check-frozen-layout`, `make eco-report` | stepping B's SRAM placement and supply grid against the base, and the instances it touched |
| `make checks-selftest`, `make measures-selftest`, `make equiv-selftest`, `make *-selftest` | each own check failing on its bad input from `tests/cases/` |
| `make doc-pictures` | the pictures in `doc/`, reduced from the flow's |

Required tools: the sign-off command `signoff` (version 1.6d), and the
synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, with the IHP SG13G2 kit in `$PDK_ROOT`. Every command
line particular to those tools is kept in `tools/`. `build/` may be a link
to a cache folder; make redoes a stage when the content of its inputs
changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ssw` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes, and stepping B's margins |
| `flow/ssw/` | the Tcl flow of the base, one script per stage |
| `eco/` | the stepping B ECO stages |
| `tools/` | tool-specific scripts and command lines |
| `scripts/` | the project's own checks, measures and records |
| `signoff/` | sign-off configuration of both levels and the locked limits |
| `doc/` | plan, interface specification, verification, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that show each own check failing |
