# Bentbill-SSW

Bentbill-SSW is the spiral self-servo-write demodulator of a hard disk
drive's servo controller chip. While the drive writes its final servo
wedges, the block reads the pre-written spirals as the head crosses them.
It takes eight 6-bit ADC samples every cycle, detects the sync marks, fits
each crossing's diamond envelope, and drives a frequency word to the
write-clock synthesizer and a position error to the servo processor, both
corrected from learned repeatable-error tables. It is one flat hard block,
`ssw`, in IHP SG13G2 at 137.5 MHz, and at 156.25 MHz in its second grade,
with about 59,600 synthesized cells and six 256x32 SRAMs on a 1,808.73 x
1,205.82 um die, or on a 1,581.93 x 1,054.62 um die in its compact
derivative. The compact's revision A0 carries spare cells, and its revision
A1 adds a position limit interrupt and a revision register by rewiring them.
The low-power level `ssw_lp` takes the base's place with a clock tree built
for power, and takes 22.6 mW on the workload against the base's 23.6 mW.

![Routed layout of ssw](doc/ssw_routed.png)

**The RTL is frozen at commit 906f694.** Against release 1.4's RTL it
repairs two defects: the APB bridge used its core reset flag as data, so a
fall of `rst_n` near a `pclk` edge could end a read OKAY with a wrong word,
and a drop right after `CTRL.enable` rose could name a spiral of the
previous enable period in `LAST_DROP` (run 36). The bridge samples `rst_n`
through the synchronizer wrapper `ssw_sync_flag`, which has no reset (run
38). Every level was laid out or derived again from it, and each passes
its whole sign-off and every own check from a clean clone (run 39) and the
release bars (run 40). Release 1.4 (commit bb12488) holds the layouts of
the RTL before the repair. The levels are:

- Stepping A, the base at 137.5 MHz: `SIGNOFF PASS ssw`, level
  `signoff/ssw.toml`. It keeps release 1.4's outline, and places its pins
  from release 1.4's pin table. Its abstract was last compared with
  release 1.4's in run 36 (215 items pass), not on this layout.
- Stepping B, an ECO on the base's signed-off routed database with 60 ps
  of hold uncertainty and a 0.8 ns transition limit: `SIGNOFF PASS
  ssw_stepb`, level `signoff/ssw_stepb.toml`. It added 317 cells and resized
  26, none moved, which is 0.50% of the base's instances.
- The 156.25 MHz grade, built afresh from the same RTL at 6.4 ns in the
  base's outline, with the base's pins, SRAM places and supply grid and
  with stepping B's margins: `SIGNOFF PASS ssw_156`, level
  `signoff/ssw_156.toml`. Its SRAMs are clocked two tree levels ahead of
  their read registers.
- The compact derivative's revision A0 at 137.5 MHz, built afresh from the
  same RTL in a 3:2 slot of at most 1.67 mm2 at 70.28% starting
  utilization, with stepping B's margins: `SIGNOFF PASS ssw_compact`, level
  `signoff/ssw_compact.toml`. It has its own outline, release 1.4's signal
  pins (its supply pins moved with the core's narrower margins), its own
  SRAM places and grid, with TopMetal1 straps at twice the base's
  pitch, and 40 clusters of spare cells, 1,000 cells and 13,717 um2: 38
  fixed before global placement on a staggered grid, so that every point
  of the rows lies within 177.5 um of a cluster, and two fixed after it
  beside the read data registers, where a metal revision splices its new
  read values.
- Revision A1 of the compact: `SIGNOFF PASS ssw_compact_a1`, level
  `signoff/ssw_compact_a1.toml`, a metal change of A0's routed database that
  adds bit 5 (`limit`) to `IRQ_STATUS` and `IRQ_ENABLE` and the `REVISION`
  register at 0x0FC. It uses 66 spare gates and 2 spare flops in 13 of the
  40 clusters, adds, removes, moves and resizes no cell, fill included, and
  changes 151 nets, of which 85 are routed again on Metal2 to Metal4 with
  every other wire held. The 10 tapped nets that reach Metal5 keep their
  whole A0 wiring and gain only a branch, so A1 keeps A0's base layers,
  pins, outline, Metal5, Via4 and every layer above.
- The low-power level at 137.5 MHz, `SIGNOFF PASS ssw_lp`, level
  `signoff/ssw_lp.toml`: the base's netlist and placement, in the base's
  outline with its pins, SRAM places and supply grid and with stepping B's
  margins, and a clock tree built for power. Its leaves are driven by
  `inv_2` sized for their load, the tree above them is of inverters alone,
  and the clock nets above the leaves route on Metal4 and Metal5. It takes
  22.64 mW on the workload against the base's 23.57 mW, and 10.11% of its
  full-load power idle.

A1 drops in for A0 with the same pins, supply pins and abstract.

Every level built from the frozen RTL is proved equivalent to it. Revision
A1's RTL is the frozen RTL with the patch in `eco/a1`, and A1 is proved
equivalent to that. The block is flat, so the sign-off timing is the
block's own. One flow builds the base, the grade, the compact and the
low-power level (`make LEVEL=ssw`, `LEVEL=ssw_156`, `LEVEL=ssw_compact` or
`LEVEL=ssw_lp`), with every setting's base value in
`flow/ssw/levels/defaults.mk` and each level's own values beside it. The
low-power level takes the base's placed database and builds from its clock
tree on. Stepping B and A1 are stages on the final databases of the base
and of A0 (`make eco`, `make LEVEL=ssw_compact a1`).

![Routed layout of the grade ssw_156](doc/ssw_156_routed.png)

![Routed layout of the compact's revision A0](doc/ssw_compact_routed.png)

![Routed layout of the low-power level ssw_lp](doc/ssw_lp_routed.png)

## Targets and results

Slow corner 1.08 V, 125 C, with 5% OCV; hold also at the fast corner. The
figures come from run 39 (`runs/39_clean_signoff.rst`), the sign-off of
clean clones of commits 291f4d8 (stepping A, stepping B, A0 and the
low-power level), e3b0be7 (the grade) and 572590b (A1), from the sign-off
command unless the last column names a check of the project's own. The
later commits rebuild every one of these layouts byte for byte. The limits of stepping B, the grade,
A0, A1 and the low-power level are those of the base except where the
table gives them.

| Target | Limit (A) | Stepping A | Stepping B | Grade `ssw_156` | Compact A0 `ssw_compact` | Compact A1 `ssw_compact_a1` | Low-power `ssw_lp` | Measured by |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock | 7.2727 ns (grade 6.4 ns) | 7.2727 ns | 7.2727 ns | 6.4 ns | 7.2727 ns | 7.2727 ns | 7.2727 ns | sign-off, clocks |
| Setup WNS, func and shift, every corner | >= 0 ns | +1.004 ns | +0.900 ns | +0.567 ns | +0.843 ns | +0.645 ns | +0.976 ns | sign-off, slack |
| Hold WNS, every corner | >= 0 ns at 40 ps (B, grade, compact, low-power 60 ps) | +0.063 ns | +0.077 ns | +0.052 ns | +0.074 ns | +0.077 ns | +0.083 ns | sign-off, slack |
| Port budgets (2.9, 3.3, 3.6, 8 ns) | met | met, port skew 0.079 ns | met, 0.079 ns | met, 0.060 ns | met, 0.062 ns | met, 0.068 ns | met, 0.156 ns | sign-off, slack and clocks |
| Max transition, slow corner | <= 1.2 ns (B, grade, compact, low-power 0.8 ns) | 0.859 ns | 0.745 ns | 0.605 ns | 0.617 ns | 0.778 ns | 0.575 ns | sign-off, electrical; worst pin by `make slew-record` |
| Clock skew, clk, with SRAM clock pins | <= 0.6 ns | 0.115 ns | 0.116 ns | 0.314 ns | 0.162 ns | 0.162 ns | 0.271 ns | `make clock-tree` |
| Clock insertion, clk | <= 2.7 ns | 2.144 ns | 2.144 ns | 2.292 ns | 2.204 ns | 2.204 ns | 2.578 ns | `make clock-tree` |
| Flops behind clock gates | >= 85% | 95.3% | 95.3% | 95.3% | 95.4% | 95.4% | 95.3% | `make clock-gating` |
| Hold buffers | < 8% of cell area | 1.15% | 1.37% | 1.14% | 1.28% | 1.28% | 1.67% | `make hold-buffers` |
| Static IR drop | <= 3% per rail | 0.038% | 0.041% | 0.050% | 0.103% | 0.103% | 0.048% | sign-off, ir |
| Idle power over full-load power | <= 12% | 10.84% | 10.84% | 11.00% | 10.28% | 10.28% | 10.11% | `make idle-power` |
| Utilization at floorplan | 54% (grade <= 60%, compact 70% +- 0.5) | 53.85%, the outline at RTL freeze | same floorplan | 53.97% | 70.28%, spare cells 1.32% of the cells beside it | A0's | the base's floorplan, 53.85% | `make utilization` |
| Die | 1,808.73 x 1,205.82 um (compact <= 1,670,000 um2, aspect 1.49 to 1.51) | 2,181,003 um2 | frozen | the base's | 1,581.93 x 1,054.62 um, 1,668,335 um2 | frozen | the base's | sign-off, goals and frozen |
| Global route overflow | none before detailed routing | none | the base's | 4 edges by 5 tracks | 6 edges by 9 tracks | changed nets only, 6 edges by 6 tracks | 3 edges by 3 tracks | router's report (run 39) |
| Pins, pin order, outline | the base's (compact: edges only; A1: A0's) | release 1.4's pin table, 205 pins | frozen | frozen, 205 pins | release 1.4's pin table, 205 pins | frozen | frozen, 205 pins | sign-off, frozen; `make check-floorplan` |
| SRAM places and supply grid | the base's (compact: its own) |  | 6 SRAMs, 41,586 shapes equal | 6 SRAMs, 41,586 shapes equal | own rows, TopMetal1 at 151.2 um | frozen | 6 SRAMs, 41,586 shapes equal | `make check-frozen-layout`; `make check-floorplan`; sign-off, frozen |
| Scan chain ends | nearest their pins (compact) |  |  |  | 8 of 8 chains | 8 of 8 chains |  | `make check-floorplan` |
| Spare cells | about 40 clusters, every row point within about 200 um (compact) |  |  |  | 1,000 in 40 clusters, 177.5 um, all unused | 68 used (2 flops), 692 left (78 flops), 27 clusters untouched |  | `make check-floorplan` |
| Metal-only change | no cell added, removed, moved or resized; Metal5 and above kept (A1) |  |  |  |  | cells, base layers, pins, outline, Metal5 and every layer above kept, 10 of 10 items |  | sign-off, frozen; `make a1-route` |
| Abstract against the base's | interchangeable (compact: not required; A1: against A0) | not compared in run 39 | not compared in run 39 | 215 items pass | own abstract | interchangeable with A0's, 215 items pass | interchangeable with the base's, 215 items pass | `make views-all`, `make views-grade`, `make views-a1` |
| Instances touched by the ECO | <= 4% |  | 0.50% |  |  | 0 cells |  | sign-off, frozen and goals; `make eco-report` |
| Fit latency | <= 600 cycles | 113 cycles | 113 cycles | 113 cycles | 113 cycles | 113 cycles | 113 cycles | bench `workload` |
| Crossings dropped | 0 | 0 | 0 | 0 | 0 | 0 | 0 | bench `workload` |
| Crossing interval presented | <= 300 cycles | 275 cycles | 275 cycles | 275 cycles | 275 cycles | 275 cycles | 275 cycles | bench `workload` |
| Sync mark to frequency word | <= 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | bench `workload` |
| Cells | <= 64,000 | 59,632 | 59,632 | 60,009 | 59,632 | 59,669 (A1 synthesis) | 59,632 (the base's netlist) | sign-off, size |
| Power on the workload, typical corner | <= 23.0 mW (low-power level only) | 23.57 mW | 23.58 mW | 26.29 mW at 6.4 ns | 23.80 mW | 23.80 mW | 22.64 mW | sign-off, power |
| Clock-pin slew, typical corner | <= 150 ps | 65.5 ps | 65.5 ps | 60.3 ps | 57.6 ps | 58.5 ps | 115.6 ps | sign-off, clocks |

Power on the workload at the typical corner is 23.6 mW in both revisions,
26.3 mW in the grade, whose workload runs at 6.4 ns, 23.8 mW in the
compact's A0 and A1, and 22.6 mW in the low-power level. Coverage reaches
99.1% of lines and 98.0% of branches, and the default mutant draw 93% over
all modules and 95% in control logic, on the frozen RTL with its bench and
on the A1 RTL with its patched bench (`doc/verification.rst` answers its
survivors). The kit's full DRC deck, extra rules included, found no
marker on the GDS of every level (run 40).

The compact's congestion and placement density maps at global route are
in `runs/19_congestion.png` and `runs/19_density.png` (`make
LEVEL=ssw_compact route-maps`).

## Open items

- The low-power level's tree above the leaves came out at 1.535 mW and
  437 cells against the plan's estimate of about 0.9 mW (run 39). The tree
  builder pads every gated branch to the insertion of the longest, about
  1.8 ns, and keeps that padding at any skew limit that the clock tree
  measure allows (run 30). The goal of 23.0 mW holds at 22.640 mW, with
  0.36 mW in hand.
- The low-power level's power record estimates up to 16.7 mW of enable
  gating in flops that are clocked while their value holds (run 39). It is
  an upper bound, with no cost counted for the enable logic, and it needs
  an RTL revision, which this level does not make.
- The global routes of the grade, A0 and the low-power level end with 4,
  6 and 3 gcell edges over their adjusted capacity, and the route of A1's
  changed nets with 6, against the target of none; the base's ends with
  none (run 39). Detailed routing closed every level with no violation.
- The A1 patch's placement rests on the generator's estimates of reach and
  wire, and its first routed round named six spares whose pins A0's
  wiring shuts in (`eco/a1/blocked_spares.txt`, run 38). A later metal
  change would need the same rounds.
- The A1 bench passed every run on the final netlist of a patch whose wake
  splice also opened the record writer's clock gate at each limit event.
  Only the equivalence proofs of the patch and of A1's final netlist found
  it (run 38), so a metal change is signed off on those proofs, not on the
  bench alone.
- The abstracts of the base and of stepping B were not compared on these
  layouts, with release 1.4's or with each other (`make views-all`). The
  grade's, A1's and the low-power level's were (215 items pass, run 39).
- Density rules were not run on any level. The block carries no metal
  fill, so the chip's fill step must cover it.
- Mutants that survive are argued equivalent at the ports rather than
  caught (`doc/verification.rst`): the default draw's three, and six of
  the second draw's seven on the current RTL (run 40). One of them holds
  the record writer's clock enable open, which changes only the idle
  power, and no bench check can see it. Four of the second draw's
  arguments were written on release 1.4's RTL and not checked again. The
  seventh, 2/110 (`u_apb_reset.meta_q` never reset), is not answered: it
  can release the bridge one `pclk` edge early after a `presetn` pulse in
  operation, a case that the `reset_apb` run does not check, and it needs
  a check in the bench.
- The model drops a pending mark when `CTRL.enable` is cleared at the word
  right after a window's first passing word, where the specification keeps
  it. No run presents that case (`doc/verification.rst`).
- The sign-off's `rtl` check proves every level's outputs, clocks, resets
  and macro inputs, and rests 678 to 687 of 22,258 compare points, in the
  trackers' multipliers, on 64 random runs of 20,000 cycles (A1 684 of
  22,264, run 39). The project's own equivalence proofs of the final netlists
  (`make equiv-gpl`, `make equiv-a1-final`) and the sign-off's `equiv`
  check against each synthesized netlist are full proofs.
- The congestion map's capacity model leaves out the TopMetal1 via stacks,
  so it reads Metal2 and Metal4 a few points low, and it reads the north
  SRAM row's pin edges at up to 125% on Metal2 where the router reports no
  overflow (run 18).

## Using it

The test command, which CI runs from a clean checkout:

    make -j 5 -Oline ci

It builds the base to its final database first, which stepping B, the
grade and the low-power level read, and then runs five groups side by
side:

- the sign-off command's lock, design, bench, coverage and mutant checks;
- the base's equivalence proof of its placed netlist against the RTL, its
  early sign-off, the floorplan and scan check with its self-tests, the
  stepping B ECO with the comparison of its SRAMs and grid with the base
  and its report of touched instances, and the self-tests of those checks;
- the grade through detailed placement, with its equivalence proof, its
  early sign-off and its floorplan check against the base;
- the compact the same way, its floorplan check held to its own die,
  utilization target, chain ends and spare cells, then on to its final
  database, whose spare cells the floorplan check counts again, and
  revision A1 on it, with the self-test of the wire comparison, the proof
  of the connection patch, and A1's lock and frozen checks;
- the low-power level through its clock tree, the first stage that differs
  from the base's placement, with the equivalence proof of that netlist,
  its early sign-off and its floorplan check against the base.

From a clean clone with an empty HOME it took 6 minutes at commit
d04c64e, beside two release runs and three DRC runs (run 40).

The whole sign-off of every level:

    make -j 3 SIGNOFF_JOBS=4 signoff

It builds the base's and the compact's layouts and views once, and then
runs the six level targets side by side, three at a time, each in its own
build and sign-off folders: the whole sign-off with `--record`, every own
check, the path and transition records, the power records of the base and
the low-power level, the comparisons of the grade's and the low-power
level's SRAMs, grid and abstract with the base's, and the views. Every
level runs to its end; the verdict of each is kept in
`build/signoff/status/` and its log in `build/signoff/LEVEL.log`, and the
target fails if any check of any level failed. From a clean clone with
an empty HOME it took 54 minutes at commit 291f4d8 (run 39), each level
25 to 27 minutes. A whole sign-off takes about 8 GB and a DRC run with
the kit's extra rules about 7 GB, so keep the sum within the machine's
memory: run 39's first A1 sign-off was killed for memory beside three
sign-offs and two such DRC runs. `make -n` on a level target prints its
sign-off without running it. `make signoff-level-LEVEL` runs one level's
target alone, as run 39 did for the grade and A1.

| Target | What it does |
|---|---|
| `make place` | synthesis through detailed placement |
| `make gds` | the base through clock tree, routing, fill and the merged GDS, about 80 s |
| `make LEVEL=ssw_156 gds` | the same for the grade, which reads the base's pin stage |
| `make LEVEL=ssw_compact gds` | the same for the compact derivative in its own outline |
| `make LEVEL=ssw_lp gds` | the low-power level from the base's placement: clock tree, routing, fill and GDS, about 45 s |
| `make LEVEL=ssw_lp signoff-lp` | the low-power level's whole sign-off with every own check, its power record, its SRAMs and grid against the base's, and its views with the abstract compared |
| `make power-record POWER_RUN=DIR` | power by group, unit and clock part, the tree by master and level, and the flops clocked while their value holds, from a sign-off power run |
| `make LEVEL=ssw_compact route-maps` | congestion and density maps of a level's global route, with their summary |
| `make eco` | stepping B from the base's final database: repair, routing, final database and GDS, about 40 s |
| `make views`, `make views-stepb` | hand-off views of one revision: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make views-all` | both revisions' views, and the check that their abstracts are interchangeable |
| `make LEVEL=ssw_156 views`, `make views-grade` | the grade's views; the base's and the grade's, with their abstracts compared |
| `make LEVEL=ssw_compact views` | the compact's views (revision A0) |
| `make LEVEL=ssw_compact spare-picture` | A0's placement with the spare cells marked and the clusters named |
| `make LEVEL=ssw_compact a1` | revision A1 on A0's final database: patch, held-wire routing of the changed nets, final database and GDS, about 1 minute |
| `make LEVEL=ssw_compact a1-derive` | derives the A1 connection patch again from A0 and shows that the committed one is the derived one |
| `make LEVEL=ssw_compact equiv-a1`, `equiv-a1-final` | proves A0's netlist with the patch, and A1's final netlist, equal to the A1 RTL |
| `make LEVEL=ssw_compact signoff-a1`, `views-a1` | A1's whole sign-off with every own check, and its views with the abstract compared with A0's |
| `make -j 3 signoff` | rebuilds all six levels and runs each one's whole sign-off, own checks, records and views, side by side; fails if any of them failed |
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
| `eco/` | the stepping B ECO stages, and in `eco/a1/` revision A1: RTL, model and testbench patches, the connection patch and its generator, and the metal change's stages |
| `tools/` | tool-specific scripts and command lines |
| `scripts/` | the project's own checks, measures and records |
| `signoff/` | sign-off configuration of the six levels, the locked limits, and `pending`, which is empty |
| `doc/` | plan, interface specification, verification, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that show each own check failing |
