# Bentbill-SSW

Bentbill-SSW is the spiral self-servo-write demodulator of a hard disk
drive's servo controller chip. While the drive writes its final servo
wedges, the block reads the pre-written spirals as the head crosses them.
It takes eight 6-bit ADC samples every cycle, detects the sync marks, fits
each crossing's diamond envelope, and drives a frequency word to the
write-clock synthesizer and a position error to the servo processor, both
corrected from learned repeatable-error tables. It is one flat hard block,
`ssw`, in IHP SG13G2 at 137.5 MHz, and at 156.25 MHz in its second grade,
with about 59,300 synthesized cells and six 256x32 SRAMs on a 1,808.73 x
1,205.82 um die, or on a 1,581.93 x 1,054.62 um die in its compact
derivative.

![Routed layout of ssw](doc/ssw_routed.png)

**Release 1.2 is commit 15a433c.** It adds the compact derivative,
`ssw_compact`, to the levels of release 1.1 (commit 5bc52b2) and release
1.0 (commit a30d5ca). From a clean checkout of that commit, cloned beside
the project so that the lock was compared, `make signoff` rebuilt all four
levels, and each passed the whole sign-off and every check of the
project's own (run 21). The base, stepping B and the grade came out byte
for byte as released. All four passed `signoff run --release` (run 22),
and the kit's full DRC deck found no marker on any of their GDS (runs 10,
15 and 20). The commits after 15a433c change only documents and run
records. Four databases are delivered:

- Stepping A, the base at 137.5 MHz: `SIGNOFF PASS ssw`, level
  `signoff/ssw.toml`.
- Stepping B, an ECO on the base's signed-off routed database with 60 ps
  of hold uncertainty and a 0.8 ns transition limit: `SIGNOFF PASS
  ssw_stepb`, level `signoff/ssw_stepb.toml`. It added 421 cells and resized
  44, none moved, which is 0.66% of the base's instances.
- The 156.25 MHz grade, built afresh from the same RTL at 6.4 ns in the
  base's outline, with the base's pins, SRAM places and supply grid and
  with stepping B's margins: `SIGNOFF PASS ssw_156`, level
  `signoff/ssw_156.toml`. Its SRAMs are clocked two tree levels ahead of
  their read registers.
- The compact derivative at 137.5 MHz, built afresh from the same RTL in a
  3:2 slot of at most 1.67 mm2 at 70.36% starting utilization, with
  stepping B's margins from its first layout: `SIGNOFF PASS ssw_compact`,
  level `signoff/ssw_compact.toml`. It has its own outline, pins, SRAM
  places and grid, with TopMetal1 straps at twice the base's pitch, and
  places at a target density of 0.9.

The RTL is frozen at commit 21ec334, and every level is proved equivalent
to it. The block is flat, so the sign-off timing is the block's own. One
flow builds the base, the grade and the compact (`make LEVEL=ssw`,
`LEVEL=ssw_156` or `LEVEL=ssw_compact`), with every setting's base value
in `flow/ssw/levels/defaults.mk` and each level's own values beside it.

![Routed layout of the grade ssw_156](doc/ssw_156_routed.png)

![Routed layout of the compact ssw_compact](doc/ssw_compact_routed.png)

## Targets and results

Slow corner 1.08 V, 125 C, with 5% OCV; hold also at the fast corner. All
figures come from run 21 (`runs/21_clean_signoff.rst`), the clean-checkout
`make signoff` of commit 15a433c, from the sign-off command unless the
last column names a check of the project's own. The limits of stepping B,
the grade and the compact are those of the base except where the table
gives them.

| Target | Limit (A) | Stepping A | Stepping B | Grade `ssw_156` | Compact `ssw_compact` | Measured by |
|---|---|---|---|---|---|---|
| Core clock | 7.2727 ns (grade 6.4 ns) | 7.2727 ns | 7.2727 ns | 6.4 ns | 7.2727 ns | sign-off, clocks |
| Setup WNS, func and shift, every corner | >= 0 ns | +0.794 ns | +0.793 ns | +0.599 ns | +0.886 ns | sign-off, slack |
| Hold WNS, every corner | >= 0 ns at 40 ps (B, grade, compact 60 ps) | +0.075 ns | +0.071 ns | +0.094 ns | +0.098 ns | sign-off, slack |
| Port budgets (2.9, 3.3, 3.6, 8 ns) | met | met, port skew 0.058 ns | met, 0.058 ns | met, 0.066 ns | met, 0.044 ns | sign-off, slack and clocks |
| Max transition, slow corner | <= 1.2 ns (B, grade, compact 0.8 ns) | 0.916 ns | 0.731 ns | 0.779 ns | 0.599 ns | sign-off, electrical; worst pin by `make slew-record` |
| Clock skew, clk, with SRAM clock pins | <= 0.6 ns | 0.142 ns | 0.142 ns | 0.283 ns | 0.132 ns | `make clock-tree` |
| Clock insertion, clk | <= 2.7 ns | 2.349 ns | 2.349 ns | 2.271 ns | 2.423 ns | `make clock-tree` |
| Flops behind clock gates | >= 85% | 95.9% | 95.9% | 95.9% | 95.9% | `make clock-gating` |
| Hold buffers | < 8% of cell area | 1.22% | 1.51% | 1.34% | 1.38% | `make hold-buffers` |
| Static IR drop | <= 3% per rail | 0.059% | 0.059% | 0.049% | 0.12% | sign-off, ir |
| Idle power over full-load power | <= 12% | 10.60% | 10.60% | 10.22% | 9.83% | `make idle-power` |
| Utilization at floorplan | 54% (grade <= 60%, compact 70% +- 0.5) | 53.58% | same floorplan | 53.67% | 70.36% | `make utilization` |
| Die | 1,808.73 x 1,205.82 um (compact <= 1,670,000 um2, aspect 1.49 to 1.51) | 2,181,003 um2 | frozen | the base's | 1,581.93 x 1,054.62 um, 1,668,335 um2 | sign-off, goals and frozen |
| Global route overflow | none before detailed routing | | | | none | router's report (run 19) |
| Pins, pin order, outline | the base's (compact: edges only) | | frozen | frozen, 205 pins | 205 pins on the planned edges | sign-off, frozen; `make check-floorplan` |
| SRAM places and supply grid | the base's (compact: its own) | | 6 SRAMs, 41,586 shapes equal | 6 SRAMs, 41,586 shapes equal | own rows, TopMetal1 at 151.2 um | `make check-frozen-layout`; `make check-floorplan` |
| Scan chain ends | nearest their pins (compact) | | | | 8 of 8 chains | `make check-floorplan` |
| Abstract against the base's | interchangeable (compact: not required) | | 215 items pass | 215 items pass | own abstract | `make views-all`, `make views-grade` |
| Instances touched by the ECO | <= 4% | | 0.66% | | | sign-off, frozen and goals; `make eco-report` |
| Fit latency | <= 600 cycles | 113 cycles | 113 cycles | 113 cycles | 113 cycles | bench `workload` |
| Crossings dropped | 0 | 0 | 0 | 0 | 0 | bench `workload` |
| Crossing interval presented | <= 300 cycles | 275 cycles | 275 cycles | 275 cycles | 275 cycles | bench `workload` |
| Sync mark to frequency word | <= 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | bench `workload` |
| Cells | <= 64,000 | 59,305 | 59,305 | 59,709 | 59,305 | sign-off, size |

Power on the workload at the typical corner is 24.3 mW in both revisions,
26.8 mW in the grade, whose workload runs at 6.4 ns, and 24.1 mW in the
compact. Coverage reaches 99.1% of lines and 97.9% of branches, and the
mutants 93% over all modules and 95% in control logic
(`doc/verification.rst` answers every survivor). The kit's full DRC deck,
extra rules included, found no marker on any of the four GDS (runs 10, 15
and 20).

The compact's congestion and placement density maps at global route are
in `runs/19_congestion.png` and `runs/19_density.png` (`make
LEVEL=ssw_compact route-maps`).

## Open items

- Density rules were not run on any level. The block carries no metal
  fill, so the chip's fill step must cover it.
- Eight mutants of the two draws survive and are argued equivalent at the
  ports rather than caught (`doc/verification.rst`). One of them holds the
  record writer's clock enable open, which changes only the idle power,
  and no bench check can see it.
- The sign-off's `rtl` check of the grade proved 6,356 of its 7,040
  registers' next states and covered the rest with 64 random runs of 20,000
  cycles. The project's own equivalence proof of the grade's final netlist
  (`make equiv-gpl`) is a full proof.
- The grade's worst transition, 0.779 ns against 0.8 ns, stays as
  released, on the scan input hop of chain 5, where the hold repair at
  global route made a delay cell of a slew buffer. The grade's layout is
  kept bit for bit, so the compact's fixes for it (chains ordered by their
  pins, a slew repair after the hold repair) apply to the compact only,
  where the worst pin is 0.599 ns (run 20).
- The compact's tightest routing area at global route is 110% of what
  detailed routing can fill, over 0.2% of the die, above the register
  file's read multiplexer (run 19). It routed with no violation, and no
  edge ended over its capacity.
- The compact's chain ends are chosen at global placement. Legalization
  and repair move flops by a few microns, and on chains 0 to 6 of run 18's
  layout the nearest flop to a `scan_in` pin led the next by only 1.6 to
  4.7 um at detailed placement. The floorplan check passes the rule on the placed and the final
  layout, but a later change of the layout could break it without breaking
  the chain.
- The congestion map's capacity model leaves out the TopMetal1 via stacks,
  so it reads Metal2 and Metal4 a few points low, and it reads the north
  SRAM row's pin edges at up to 125% on Metal2 where the router reports no
  overflow (run 18).
- There is no row in `signoff/pending`, because no sign-off check is open.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the base's flow through detailed placement (synthesis, floorplan,
pins, SRAM placement, power grid, scan replacement, global placement, scan
stitching, detailed placement), the equivalence proof of that netlist
against the RTL, the early sign-off of the placed design, and the floorplan
and scan check with its self-tests. It then builds the base to GDS and the
stepping B ECO from it, compares the ECO's SRAMs and grid with the base,
reports the touched instances, and runs the self-tests of the stepping B
checks. Last, it runs the grade through detailed placement, with its
equivalence proof, its early sign-off and its floorplan check against the
base, and the compact the same way, its floorplan check held to its own
die, utilization target and chain ends. It takes about 17 to 20 minutes.

| Target | What it does |
|---|---|
| `make place` | synthesis through detailed placement |
| `make gds` | the base through clock tree, routing, fill and the merged GDS, about 80 s |
| `make LEVEL=ssw_156 gds` | the same for the grade, which reads the base's pin stage |
| `make LEVEL=ssw_compact gds` | the same for the compact derivative in its own outline |
| `make LEVEL=ssw_compact route-maps` | congestion and density maps of a level's global route, with their summary |
| `make eco` | stepping B from the base's final database: repair, routing, final database and GDS, about 40 s |
| `make views`, `make views-stepb` | hand-off views of one revision: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make views-all` | both revisions' views, and the check that their abstracts are interchangeable |
| `make LEVEL=ssw_156 views`, `make views-grade` | the grade's views; the base's and the grade's, with their abstracts compared |
| `make LEVEL=ssw_compact views` | the compact's views |
| `make signoff` | rebuilds all four levels, runs the whole sign-off of each with `--record`, every check of the project's own, the path and transition records, the grade's SRAM, grid and abstract comparisons with the base, and the compact's views; fails if any of them failed |
| `make scan-shift`, `make reset-xcheck`, `make clock-gating` | scan shift through every chain, four-state reset check, clock-gated share |
| `make measures` | clock tree, hold buffers, utilization, idle power |
| `make check-frozen-layout`, `make eco-report` | a level's SRAM placement and supply grid against the base, and the instances that stepping B touched |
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
| `constraints/` | SDC of the `func` and `shift` modes, and the margins of stepping B, the grade and the compact |
| `flow/ssw/` | the Tcl flow, one script per stage, and each level's settings in `levels/` |
| `eco/` | the stepping B ECO stages |
| `tools/` | tool-specific scripts and command lines |
| `scripts/` | the project's own checks, measures and records |
| `signoff/` | sign-off configuration of the four levels and the locked limits |
| `doc/` | plan, interface specification, verification, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that show each own check failing |
