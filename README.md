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
derivative. The compact's revision A0 carries spare cells, and its revision
A1 adds a position limit interrupt and a revision register by rewiring them.
The low-power level `ssw_lp` takes the base's place with a clock tree built
for power, and takes 22.6 mW on the workload against the base's 24.3 mW.

![Routed layout of ssw](doc/ssw_routed.png)

**Release 1.4 is commit bb12488.** It adds the low-power level `ssw_lp`
to the levels of release 1.3 (commit db937ca), release 1.2 (commit
15a433c), release 1.1 (commit 5bc52b2) and release 1.0 (commit a30d5ca).
From a clean checkout of that commit, cloned beside the project so that
the lock was compared, `make -j 3 SIGNOFF_JOBS=5 signoff` rebuilt all six
levels side by side in 2 hours 4 minutes, and each passed the whole sign-off and every
check of the project's own (run 32). The five released levels came out
byte for byte as in release 1.3, and the low-power level byte for byte as
signed off in run 31. All six passed `signoff run --release` (run 33),
whose record check read the low-power level's figures as run 31 recorded
them, and the kit's full DRC deck found no marker on the GDS of any of the
six (runs 10, 15, 23, 26 and 34). Release 1.4 delivers six databases:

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
- The compact derivative's revision A0 at 137.5 MHz, built afresh from the
  same RTL in a 3:2 slot of at most 1.67 mm2 at 70.36% starting
  utilization, with stepping B's margins: `SIGNOFF PASS ssw_compact`, level
  `signoff/ssw_compact.toml`. It has its own outline, pins, SRAM places and
  grid, with TopMetal1 straps at twice the base's pitch, and 38 clusters of
  spare cells, 950 cells and 13,031 um2, fixed before global placement on a
  staggered grid so that every point of the rows lies within 177.5 um of a
  cluster.
- Revision A1 of the compact, `SIGNOFF PASS ssw_compact_a1`, level
  `signoff/ssw_compact_a1.toml`: a metal change of A0's signed-off routed
  database that adds bit 5 (`limit`) to `IRQ_STATUS` and `IRQ_ENABLE` and
  the `REVISION` register at 0x0FC. It uses 56 spare gates and 2 spare
  flops in 11 clusters, adds, removes, moves and resizes no cell, fill
  included, and routes 136 nets on Metal2 to Metal4 with every other wire
  held. The 14 position-error register outputs that the limit decode taps
  keep their whole A0 wiring and gain only a branch, so A1 keeps A0's base
  layers, pins, outline, Metal5, Via4 and every layer above (run 26).

- The low-power level at 137.5 MHz, `SIGNOFF PASS ssw_lp`, level
  `signoff/ssw_lp.toml`: the base's netlist and placement, in the base's
  outline with its pins, SRAM places and supply grid and with stepping B's
  margins, and a clock tree built for power. Its leaves are driven by
  `inv_2` sized for their load, the tree above them is of inverters alone,
  and the clock nets above the leaves route on Metal4 and Metal5. It takes
  22.645 mW on the workload against the base's 24.302 mW, and 8.88% of its
  full-load power idle (runs 30 and 31).

A0 replaces the compact's layout of release 1.2, which has no spare cells
and stays buildable from commit 15a433c. A1 drops in for A0 with the same
pins, supply pins and abstract.

The RTL is frozen at commit 21ec334, and every level built from it is proved
equivalent to it. Revision A1's RTL is the frozen RTL with the patch in
`eco/a1`, and A1 is proved equivalent to that. The block is flat, so the
sign-off timing is the block's own. One flow builds the base, the grade,
the compact and the low-power level (`make LEVEL=ssw`, `LEVEL=ssw_156`,
`LEVEL=ssw_compact` or `LEVEL=ssw_lp`), with every setting's base value in
`flow/ssw/levels/defaults.mk` and each level's own values beside it. The
low-power level takes the base's placed database and builds from its clock
tree on. Stepping B and A1 are stages on the final
databases of the base and of A0 (`make eco`, `make LEVEL=ssw_compact a1`).

![Routed layout of the grade ssw_156](doc/ssw_156_routed.png)

![Routed layout of the compact's revision A0](doc/ssw_compact_routed.png)

![Routed layout of the low-power level ssw_lp](doc/ssw_lp_routed.png)

## Targets and results

Slow corner 1.08 V, 125 C, with 5% OCV; hold also at the fast corner. The
figures come from run 32 (`runs/32_clean_signoff.rst`), the clean-checkout
`make -j 3 signoff` of commit bb12488, from the sign-off command unless the
last column names a check of the project's own. Its layouts are byte for
byte those of runs 21 (stepping A, stepping B, the grade), 23 (A0), 26 (A1)
and 31 (the low-power level). The limits of stepping B, the grade, A0, A1
and the low-power level are those of the base except where the table gives
them.

| Target | Limit (A) | Stepping A | Stepping B | Grade `ssw_156` | Compact A0 `ssw_compact` | Compact A1 `ssw_compact_a1` | Low-power `ssw_lp` | Measured by |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock | 7.2727 ns (grade 6.4 ns) | 7.2727 ns | 7.2727 ns | 6.4 ns | 7.2727 ns | 7.2727 ns | 7.2727 ns | sign-off, clocks |
| Setup WNS, func and shift, every corner | >= 0 ns | +0.794 ns | +0.793 ns | +0.599 ns | +0.767 ns | +0.011 ns | +1.009 ns | sign-off, slack |
| Hold WNS, every corner | >= 0 ns at 40 ps (B, grade, compact, low-power 60 ps) | +0.075 ns | +0.071 ns | +0.094 ns | +0.053 ns | +0.053 ns | +0.090 ns | sign-off, slack |
| Port budgets (2.9, 3.3, 3.6, 8 ns) | met | met, port skew 0.058 ns | met, 0.058 ns | met, 0.066 ns | met, 0.052 ns | met, 0.054 ns | met, 0.112 ns | sign-off, slack and clocks |
| Max transition, slow corner | <= 1.2 ns (B, grade, compact, low-power 0.8 ns) | 0.916 ns | 0.731 ns | 0.779 ns | 0.597 ns | 0.778 ns | 0.547 ns | sign-off, electrical; worst pin by `make slew-record` |
| Clock skew, clk, with SRAM clock pins | <= 0.6 ns | 0.142 ns | 0.142 ns | 0.283 ns | 0.194 ns | 0.196 ns | 0.240 ns | `make clock-tree` |
| Clock insertion, clk | <= 2.7 ns | 2.349 ns | 2.349 ns | 2.271 ns | 2.239 ns | 2.241 ns | 2.223 ns | `make clock-tree` |
| Flops behind clock gates | >= 85% | 95.9% | 95.9% | 95.9% | 95.9% | 95.9% | 95.9% | `make clock-gating` |
| Hold buffers | < 8% of cell area | 1.22% | 1.51% | 1.34% | 1.29% | 1.29% | 1.68% | `make hold-buffers` |
| Static IR drop | <= 3% per rail | 0.059% | 0.059% | 0.049% | 0.146% | 0.146% | 0.037% | sign-off, ir |
| Idle power over full-load power | <= 12% | 10.60% | 10.60% | 10.22% | 11.05% | 11.05% | 8.88% | `make idle-power` |
| Utilization at floorplan | 54% (grade <= 60%, compact 70% +- 0.5) | 53.58% | same floorplan | 53.67% | 70.36%, spare cells 1.26% of the cells beside it | A0's | the base's floorplan, 53.58% | `make utilization` |
| Die | 1,808.73 x 1,205.82 um (compact <= 1,670,000 um2, aspect 1.49 to 1.51) | 2,181,003 um2 | frozen | the base's | 1,581.93 x 1,054.62 um, 1,668,335 um2 | frozen | the base's | sign-off, goals and frozen |
| Global route overflow | none before detailed routing |  |  |  | 3 edges by 1 track on Metal2 | changed nets only, none | none | router's report (runs 23, 26) |
| Pins, pin order, outline | the base's (compact: edges only; A1: A0's) |  | frozen | frozen, 205 pins | 205 pins on the planned edges | frozen | frozen, 205 pins | sign-off, frozen; `make check-floorplan` |
| SRAM places and supply grid | the base's (compact: its own) |  | 6 SRAMs, 41,586 shapes equal | 6 SRAMs, 41,586 shapes equal | own rows, TopMetal1 at 151.2 um | frozen | 6 SRAMs, 41,586 shapes equal | `make check-frozen-layout`; `make check-floorplan`; sign-off, frozen |
| Scan chain ends | nearest their pins (compact) |  |  |  | 8 of 8 chains | 8 of 8 chains |  | `make check-floorplan` |
| Spare cells | about 40 clusters, every row point within about 200 um (compact) |  |  |  | 950 in 38 clusters, 177.5 um, all unused | 58 used in 11 clusters, 664 left (74 flops), 27 clusters untouched |  | `make check-floorplan` |
| Metal-only change | no cell added, removed, moved or resized; Metal5 and above kept (A1) |  |  |  |  | cells, base layers, pins, outline, Metal5 and every layer above kept, 10 of 10 items |  | sign-off, frozen; `make a1-route` |
| Abstract against the base's | interchangeable (compact: not required; A1: against A0) |  | 215 items pass | 215 items pass | own abstract | interchangeable with A0's, 215 items pass | interchangeable with the base's, 215 items pass | `make views-all`, `make views-grade`, `make views-a1` |
| Instances touched by the ECO | <= 4% |  | 0.66% |  |  | 0 cells |  | sign-off, frozen and goals; `make eco-report` |
| Fit latency | <= 600 cycles | 113 cycles | 113 cycles | 113 cycles | 113 cycles | 113 cycles | 113 cycles | bench `workload` |
| Crossings dropped | 0 | 0 | 0 | 0 | 0 | 0 | 0 | bench `workload` |
| Crossing interval presented | <= 300 cycles | 275 cycles | 275 cycles | 275 cycles | 275 cycles | 275 cycles | 275 cycles | bench `workload` |
| Sync mark to frequency word | <= 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | bench `workload` |
| Cells | <= 64,000 | 59,305 | 59,305 | 59,709 | 59,305 | 59,305 (A1 synthesis) | 59,305 (the base's netlist) | sign-off, size |
| Power on the workload, typical corner | <= 23.0 mW (low-power level only) | 24.30 mW | 24.31 mW | 26.80 mW at 6.4 ns | 24.09 mW | 24.10 mW | 22.65 mW | sign-off, power |
| Clock-pin slew, typical corner | <= 150 ps | 66.8 ps | 66.8 ps | 60.0 ps | 62.1 ps | 62.1 ps | 114.1 ps | sign-off, clocks |

Power on the workload at the typical corner is 24.3 mW in both revisions,
26.8 mW in the grade, whose workload runs at 6.4 ns, 24.1 mW in the
compact's A0 and A1, and 22.6 mW in the low-power level. Coverage reaches
99.1% of lines and 97.9% of branches, and the mutants 93% over all modules
and 95% in control logic, on the frozen RTL with its bench and on the A1
RTL with its patched bench (`doc/verification.rst` answers every
survivor). The kit's full DRC deck, extra rules included, found no marker
on the GDS of the base, stepping B, the grade, A0, A1 and the low-power
level (runs 10, 15, 23, 26 and 34).

The compact's congestion and placement density maps at global route are
in `runs/19_congestion.png` and `runs/19_density.png` (`make
LEVEL=ssw_compact route-maps`).

## Open items

- The low-power level's tree above the leaves came out at 1.520 mW and
  497 cells against the plan's estimate of about 0.9 mW. The tree builder
  pads every gated branch to the insertion of the longest, about 1.8 ns,
  and keeps that padding at any skew limit that the clock tree measure
  allows (run 30). The goal of 23.0 mW holds at 22.645 mW, with 0.355 mW
  in hand.
- The low-power level's power record estimates up to 17.4 mW of enable
  gating in flops that are clocked while their value holds (run 29). It is
  an upper bound, with no cost counted for the enable logic, and it needs
  an RTL revision, which this level does not make.

- A1's setup margin is +0.011 ns, on the read of bit 5 (run 26). Its
  splice stands in c18, 255 um from `u_regs.resp_rdata[5]`, beside the
  status and enable flops of bit 5 that it reads. The spare grid puts every
  point of the rows within 177.5 um of a cluster, and the register lies
  98 um from c11, but c11's two `mux2` and its `xor2` make the splices of
  bits 0 and 7 and of `resp_error`, and the next clusters, c03 and c04,
  lie farther than c18. The bound is on the distance to the nearest
  cluster, not to the nearest cluster with the cells that a change needs.
  So an A0 `nand3_1` beside the register drives 55.6 fF out to c18 at
  0.78 ns of transition, the layout's worst, and a spare `mux2` drives
  56.8 fF back. The layout that routed the tapped nets again had
  +0.079 ns there (run 25). Both pass, but the margin rests on this one
  routing of the splice; a spare cluster nearer the read data registers
  would widen it in a later revision's base layers.
- The route of A1's changed nets counts apart a minimum-area marker of a
  tapped net that lies wholly on the scratch port, where A0's own metal
  stands (one marker in run 26). The sign-off's DRC of the final GDS then
  judges that metal with A0's wiring in place.
- A0's idle ratio rose from 9.83% to 11.05% against 12%. The spare flops
  stop at idle, but the part of the `clk` tree ahead of the clock gates has
  17 more buffers (run 23).
- A0's global route ended with 3 gcell edges on Metal2 one track over, at
  the west end of the south SRAM row near (260, 120) um. Detailed routing
  closed with no violation. The tightest area is 104% over 0.1% of the die.
- The A1 patch's placement rests on the generator's estimates of reach and
  wire. The flow's timing read the first A1 layout 0.4 ns better than the
  sign-off, and two rounds of routed trials named two A0 nets in
  `eco/a1/staged_nets.txt` and eight spares whose pins A0's wiring shuts in
  (`eco/a1/blocked_spares.txt`). A later metal change would need the same
  rounds.
- Density rules were not run on any level. The block carries no metal
  fill, so the chip's fill step must cover it.
- Eight mutants of the two draws survive and are argued equivalent at the
  ports rather than caught (`doc/verification.rst`). One of them holds the
  record writer's clock enable open, which changes only the idle power,
  and no bench check can see it.
- The sign-off's `rtl` check proved 6,356 of the grade's 7,040 registers'
  next states, 6,361 of A0's 7,040 and 6,359 of A1's 7,042, and covered the
  rest, in the trackers' multipliers, with 64 random runs of 20,000 cycles.
  For the low-power level it rests 685 of 22,126 compare points, in the
  same multipliers, on 20,000 random cycles (run 31).
  The project's own equivalence proofs of the final netlists (`make
  equiv-gpl`, `make equiv-a1-final`) and the sign-off's `equiv` check
  against each synthesized netlist are full proofs.
- The grade's worst transition, 0.779 ns against 0.8 ns, stays as
  released, on the scan input hop of chain 5, where the hold repair at
  global route made a delay cell of a slew buffer. The grade's layout is
  kept bit for bit.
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

From a clean clone with an empty HOME it took 14.3 minutes at commit
3471892, beside two release runs and a DRC run of the project's checkout,
and 9.2 minutes at commit a56df22 on a replaced machine, beside one
layout build (run 34); at release 1.3 the same checks, one after another,
took 26 to 28 minutes.

The whole sign-off of every level:

    make -j 3 SIGNOFF_JOBS=5 signoff

It builds the base's and the compact's layouts and views once, and then
runs the six level targets side by side, three at a time, each in its own
build and sign-off folders: the whole sign-off with `--record`, every own
check, the path and transition records, the power records of the base and
the low-power level, the comparisons of the grade's and the low-power
level's SRAMs, grid and abstract with the base's, and the views. Every
level runs to its end; the verdict of each is kept in
`build/signoff/status/` and its log in `build/signoff/LEVEL.log`, and the
target fails if any check of any level failed. From a
clean clone of commit bb12488 with an empty HOME it took 2 hours 4
minutes (run 32), each level 50 to 66 minutes, and the machine's memory
in use peaked at about 38 GB of 47 with a release run and a DRC run beside
it. A first attempt with two more sign-off runs beside it ran out of
memory. From a clean clone of commit e7fcda8 on a replaced machine it took
2 hours 11 minutes (run 35), all six passing with every layout byte for
byte. `make -n` on a level target prints its sign-off without running it.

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
| `signoff/` | sign-off configuration of the six levels and the locked limits; no item is pending |
| `doc/` | plan, interface specification, verification, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that show each own check failing |
