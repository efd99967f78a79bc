# Bentbill-SSW

Bentbill-SSW is the spiral self-servo-write demodulator of a hard disk
drive's servo controller chip. While the drive writes its final servo
wedges, the block reads the pre-written spirals as the head crosses them.
It takes eight 6-bit ADC samples every cycle, detects the sync marks, fits
each crossing's diamond envelope, and drives a frequency word to the
write-clock synthesizer and a position error to the servo processor, both
corrected from learned repeatable-error tables. It is one flat hard block,
`ssw`, in IHP SG13G2 at 137.5 MHz, with 59,305 synthesized cells and six
256x32 SRAMs on a 1,809 x 1,206 um die.

![Routed layout of ssw](doc/ssw_routed.png)

**Status.** The base revision (stepping A) passed the whole sign-off:
`SIGNOFF PASS ssw: 29 passed` in run 7, on the layout built from commit
495cc7a. The stepping B ECO has not been started. The block is flat, so
there is no separate flat timing across levels: the sign-off timing is the
block's own.

**RTL freeze.** The RTL is frozen at commit 21ec334. A later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Slow corner 1.08 V, 125 C, with 5% OCV; hold also at the fast corner. The
figures come from run 7 (`runs/07_signoff_pass.rst`) on commit 495cc7a,
from the sign-off command unless the last column names one of the project's
own checks.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup WNS, func and shift, every corner | >= 0 ns | +0.794 ns (func, slow) | sign-off, slack |
| Hold WNS, every corner, 40 ps uncertainty | >= 0 ns | +0.075 ns (func, fast) | sign-off, slack |
| Port budgets (2.9, 3.3, 3.6, 8 ns) | met | met, port skew 0.058 ns | sign-off, slack and clocks |
| Clock skew, clk, with SRAM clock pins | <= 0.6 ns | 0.142 ns | `make clock-tree` |
| Clock insertion, clk | <= 2.7 ns | 2.349 ns | `make clock-tree` |
| Flops behind clock gates | >= 85% | 95.9% | `make clock-gating` |
| Max transition | <= 1.2 ns | met (19 of 19 items) | sign-off, electrical |
| Hold buffers | < 8% of cell area | 1.22% | `make hold-buffers` |
| Static IR drop | <= 3% per rail | 0.059% | sign-off, ir |
| Idle power over full-load power | <= 12% | 10.60% | `make idle-power` |
| Utilization at floorplan | 54% | 53.58% | `make utilization` |
| Fit latency | <= 600 cycles | 113 cycles | bench `workload` |
| Crossings dropped | 0 | 0 | bench `workload` |
| Crossing interval presented | <= 300 cycles | 275 cycles | bench `workload` |
| Sync mark to frequency word | <= 12 cycles | 12 cycles | bench `workload` |
| Cells | <= 64,000 | 59,305 | sign-off, size |

Power on the workload is 24.3 mW at the typical corner. Coverage reaches
98.8% of lines and 97.6% of branches, and the mutants 90% over all modules.

## Open items

- The stepping B revision (60 ps hold uncertainty, 0.8 ns transition limit,
  ECO on the signed-off routed database) is not started.
- The kit's extra DRC rules were run on the first routed layout (run 6,
  pass) but left out of run 7, as a release run leaves them out at this size.
- `signoff/pending` holds no row, because nothing is open in run 7.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement (synthesis, floorplan, pins,
SRAM placement, power grid, scan replacement, global placement, scan
stitching, detailed placement), the equivalence proof of that netlist
against the RTL, the early sign-off of the placed design, and the floorplan
and scan check with its self-test. It takes about nine minutes.

| Target | What it does |
|---|---|
| `make place` | synthesis through detailed placement |
| `make gds` | through clock tree, routing, fill and the merged GDS, about 80 s |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and every check of the project's own |
| `make scan-shift`, `make reset-xcheck`, `make clock-gating` | scan shift through every chain, four-state reset check, clock-gated share |
| `make measures` | clock tree, hold buffers, utilization, idle power |
| `make checks-selftest`, `make measures-selftest`, `make equiv-selftest` | each own check failing on its bad input from `tests/cases/` |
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
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/ssw/` | the Tcl flow, one script per stage |
| `tools/` | tool-specific scripts and command lines |
| `scripts/` | the project's own checks and measures |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that show each own check failing |
