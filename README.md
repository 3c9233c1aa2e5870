# Girasol-DET

Girasol-DET is the three-reader neural soft detector of a TDMR read channel. In every cycle of its
1.125 GHz clock it takes two 6-bit samples from each of three readers on adjacent tracks, aligns the
readers down-track through one line buffer each, runs a three-layer integer network (per-reader
convolution, cross-reader fusion of width 5, output layer) and emits two 6-bit LLRs, whose signs are
the hard decisions. Parameters for 64 zones sit in three zone memories and are swapped in at sector
boundaries without a bubble. Configuration is APB3 on its own clock. The block is written in
SystemVerilog and implemented on ASAP7 with the project's own Yosys and OpenROAD Tcl flow, placed flat
with six SRAM macros.

![Final layout](runs/layout_final.png)

The final layout above (220.32 x 110.16 um) is that of release 1.1, the ECO 1 database of run 12 at
`cb7f205`, drawn by `scripts/layout_png.py`: standard cells coloured by unit, the six macros named, the
south and west pins marked, supply straps and routing left out.

## Status

Release 1.3, the speed grade `girasol_det_1250` at 800 ps, is **signed off** by run 16 at `28e1512`
together with releases 1.0 and 1.1 rebuilt in the same `make signoff`, with every target of its
specification met. It supersedes release 1.2 (run 14 at `59f8dd6`), whose register latency spread at
SS was 55.6 ps against 40 ps; the routed ECO stage of `a134204` closes it by clock cell Vt swaps
(37.6 ps). See the speed grade's section below.

Release 1.1 is **signed off**. It is release 1.0 with ECO 1, which removes the APB slave's `presetn`
reset from its main reset synchronizer, so that a transfer that ends with `apb_pslverr` has had no
effect and one that ends without it has taken effect, for any time at which `rst_n` rises (interface,
sections 5.1 and 5.2). The change is a patch in `eco/` on a copy of the frozen RTL and testbench, and a
scripted stage on release 1.0's routed database: one inverter in, two gates out, nothing moved, five
nets rerouted. In run 12, `make signoff RECORD=1` at `cb7f205` gave **SIGNOFF PASS** on both levels,
`girasol_det` (28 passed, the lock check judged) and `girasol_det_eco1` (29 passed, frozen and goals
included), and every own check passed on both (`signoff: 23 passed, 0 failed`). Run 12's build folder began empty on a
fresh clone, but its release 1.0 stages were made by `make gds` at `f944708`, whose release inputs are
the same files, before the clone was moved to `cb7f205` (see `runs/12_eco1.rst`).

The RTL of release 1.0 is frozen at `2f172b1` (FUSION_WIDTH = 5) and locked, and the outline is fixed:
a die of 220.32 x 110.16 um with a core of 216.00 x 105.84 um, 52.3% at the floorplan (specification,
section 9).

The targets against the measured results are given below. Each figure names the run and commit that
made it. Run 12's figures are those of the ECO 1 database, which equal release 1.0's except where the
table says so.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bit-exact against the model, sustained workload | every LLR | every LLR of 12 runs, patched RTL and both netlists | run 12, `cb7f205` | met |
| APB outcome at the end of the main reset | an error means no effect, no error means effect | `reset_rise`: 864 transfers, each consistent; fails on release 1.0's RTL | run 12, `cb7f205` | met |
| Throughput | 2.0 LLRs per cycle | 2.000 | run 12, `cb7f205` | met |
| Latency | at most 14 cycles | 13 | run 12, `cb7f205` | met |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches (patched RTL) | run 12, `cb7f205` | met |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (patched RTL and bench) | run 12, `cb7f205` | met |
| Setup, main clock, 5% OCV | 889 ps, slack >= 0 | +0.4 ps at SS, +190.7 ps at TT, +266.3 ps at FF | run 12, `cb7f205` | met |
| Hold, every corner, both modes | slack >= 0 | +15.6 ps at FF, +26.3 ps at TT, +35.1 ps at SS | run 12, `cb7f205` | met |
| Shift mode at 100 MHz, setup, scan enable timed | slack >= 0 | +477.7 ps at SS (+478.2 ps in release 1.0) | run 12, `cb7f205` | met |
| Clock-pin slew at TT | 60 ps | 26.7 ps | run 12, `cb7f205` | met |
| Port-register offset from the mean | 44.5 ps | 33.5 ps | run 12, `cb7f205` | met |
| Port buffers | every switching port | every port | run 12, `cb7f205` | met |
| Liberty slew at SS | 320 ps | 282.2 ps | run 12, `cb7f205` | met |
| Outline | 2:1 at 53% | 220.32 x 110.16 um die (24,270 um2), 52.3% at the floorplan | run 12, `cb7f205` | met, fixed |
| Cells | about 52,000 (estimate) | 52,336 synthesized from the patched RTL, 54,277 routed | run 12, `cb7f205` | recorded |
| ECO 1 plan | 1 added, 2 removed, 0 moved, at most 6 nets rerouted | 1, 2, 0, 6 (5 rerouted, 1 removed) | run 12, `cb7f205` | met |
| Vt mix at sign-off | SLVT <= 25%, RVT >= 35% | SLVT 1.6%, LVT 3.1%, RVT 95.3% (own script on the final netlist) | run 12, `cb7f205` | met |
| Static IR drop | 3% per rail | 1.65% (10.4 mV), fed at the M9 pins | run 12, `cb7f205` | met |
| DRC, LVS, routing | no marker | 0, passed, 0 | run 12, `cb7f205` | met |
| Power, functional workload at SS | recorded | 44.8 mW, of which 34.0 mW in the memories (estimate, see the integration notes) | run 12, `cb7f205` | recorded |
| Scan shift, four-state reset, Vt count, floorplan and pin order, hand-off views (own checks) | pass | pass on both levels' final netlists and databases, each also failing on its bad input | run 12, `cb7f205` | met |

Runs 14 and 16 rebuilt both released netlists to their digests. The sign-off command as installed
for those runs reads their setup at TT and FF as +168.6 and +252.6 ps, against the +190.7 and
+266.3 ps above from run 12; setup at SS, hold at every corner, clock-pin slew, port-register offset,
power and IR drop read as in the table. The table keeps run 12's figures.

Memory timing rests on the kit's typical-only views of the two SRAMs, and memory power on Liberty and
the specification's per-macro estimates, so both are estimates.

## Speed grade girasol_det_1250 (release 1.3)

The speed grade is release 1.1's function at a `clk` period of 800 ps (2.5 Gb/s), in release 1.1's
outline, ports, pins and pin order, as its own level `girasol_det_1250` (specification, section 11;
design review, section 3). It is built from the shared scripts with the settings of
`flow/levels/girasol_det_1250.tcl`: release 1.1's outline, scan chains out and back from the west
edge, clock gates at the centre of their registers, LVT clock buffers with delay buffers ahead of early
gates, memory clock buffers raised toward the register mean, registers moved off nets above the tree's
leaves, a Vt budget of at most 20% SLVT and at least 40% RVT at every stage, and, in the routed ECO stage,
clock cells swapped between Vt flavours to narrow the register latency spread. Its source is ECO 1's
patched copy with no patch of its own.

![Speed grade layout](runs/layout_g1250.png)

The picture above is the grade's final database of run 16 at `28e1512`, drawn by
`scripts/layout_png.py`; it is the same picture as run 14's, since the ECO stage changes only cell
flavours. The units sit as in the release, in the same outline.

Release 1.3 is commit `28e1512`, made by run 16 (`runs/16_release_1_3.rst`) on 2026-12-26: one
`make signoff RECORD=1` from a fresh clone with an empty build folder and the lock beside it rebuilt
release 1.0 and ECO 1 to their released netlists (digests matched), built the grade, and gave
**SIGNOFF PASS** on all three levels (`girasol_det` 28 passed, `girasol_det_eco1` 29,
`girasol_det_1250` 29), with every own check passed on each level (`signoff: 43 passed, 0 failed`,
3 hours 52 minutes). `signoff run signoff/girasol_det_1250.toml --release` on that build then gave
**SIGNOFF PASS** with 30 checks passed and no check open (antenna, rebuilt, levels and faults not
applicable; record passed against the rows that the run had written), started while the grade's own
checks still ran.

Release 1.2 (run 14, `runs/14_release_1_2.rst`) was made the same way at `59f8dd6` and met every
target but one: the register latency spread at SS, 55.6 ps against 40 ps. Detailed routing had made
the gated subtrees late against the free tree. The ECO stage of `a134204` adds one step in the grade's
settings: on the extracted parasitics of the routed database it swaps clock buffers and gates one Vt
flavour faster above the latest registers and one slower above the earliest, round by round
(`runs/15_clock_spread_eco.rst`). Run 15 took a copy of run 14's build through that stage and
everything after it; run 16 then built the same final netlist from an empty folder (the same file,
MD5 compared), so its figures are run 15's.

| Target | Specification | Run 16, `28e1512` (release 1.3) | Run 14, `59f8dd6` (release 1.2) | State |
|---|---|---|---|---|
| Setup at SS, 5% OCV | 800 ps, slack >= 0 | +6.5 ps (+154.8 ps at TT, +198.7 ps at FF) | +1.4 ps (+153.8 ps at TT, +197.6 ps at FF) | met |
| Hold, every corner, both modes | slack >= 0 | +12.0 ps at FF, +14.4 ps at TT, +22.7 ps at SS | +8.2 ps at FF, +17.4 ps at TT, +24.8 ps at SS | met |
| Shift at 100 MHz, setup | slack >= 0 | +410.2 ps at SS | +410.2 ps at SS | met |
| Outline, ports, pins, pin order | release 1.1's | frozen table and width and height goals passed | passed | met |
| Placement target before the tree | -40 ps or better | -10.6 ps (123 endpoints) | the same placement | met |
| Register latency spread at SS (specification's measure) | 40 ps | 37.6 ps on the final database (hand-off views; 36.6 ps at FF), 33.5 ps after the ECO stage; 32.3 ps after the tree, 39.5 ps at global routing; sign-off's clock skew 36.0 ps | 55.6 ps (hand-off views); sign-off's clock skew 52.2 ps | met (own check) |
| Port-register offset, clock-pin slew at TT | 40 ps, 60 ps | 13.3 ps, 21.8 ps | 32.5 ps, 21.8 ps | met |
| Every `clk` chain ends in the west | first and last flop west of the core centre | all seven (own check) | all seven | met |
| Vt, flow budget at every stage | SLVT <= 20%, RVT >= 40% | at most 20.0% SLVT, at least 63.4% RVT | the same | met, at the bound |
| Vt at sign-off | SLVT <= 25%, RVT >= 35% | 20.0%, 63.4% (own count on the final netlist) | 20.0%, 63.4% | met |
| Static IR drop | 3% per rail | 1.73% | 1.73% | met |
| Power at SS (memories by estimate and Liberty) | recorded | 50.0 mW, of which 36.0 mW in the memories (E) | 49.9 mW, 36.0 mW (E) | recorded |
| Detailed route, peak memory | one route at a time | grade 69.1 minutes and 19.9 GB; machine peak 42.7 GB of 47 GB (sampled), with ECO 1's stage and release 1.0's sign-off beside the grade's route | 74.5 minutes, 20.0 GB; machine peak 38.6 GB | recorded |
| Release run, all three levels, released netlists rebuilt | SIGNOFF PASS on each | SIGNOFF PASS on each, digests matched | the same | met |

The development runs before it (run 13, `runs/13_speed_grade.rst`) were made stage by stage and are
not releases; their figures stay in the run table.

## Release 1.1

Release 1.1 is commit `cb7f205`, signed off by run 12 on 2026-12-25: `make signoff RECORD=1` gave
SIGNOFF PASS on `girasol_det` and `girasol_det_eco1` and passed every own check on both, and
`signoff run signoff/girasol_det_eco1.toml --release` on that build then gave **SIGNOFF PASS** with 30 checks passed and nothing open (antenna, rebuilt, levels and faults not applicable). The
hand-off views of release 1.1 (GDS, routed database, LEF abstract, Liberty models at SS and FF,
netlist, SPEF, SDC of each mode, Vt counts) are built from the ECO 1 database by `make eco1-views` into
`build/girasol_det_eco1/views/` and checked by `make eco1-check-views`; the integration notes' figures
are from them. They are not committed.

| Figure | Release 1.0 (run 11) | Release 1.1 (run 12) |
|---|---|---|
| Setup at SS / hold at FF | +0.4 ps / +15.6 ps | +0.4 ps / +15.6 ps |
| Clock-pin slew at TT, port-register offset | 26.7 ps, 33.5 ps | 26.7 ps, 33.5 ps |
| Cells, cell area | 54,278, 6,938.2 um2 | 54,277, 6,938.1 um2 |
| RVT / LVT / SLVT | 95.3 / 3.1 / 1.6% | 95.3 / 3.1 / 1.6% |
| Power at SS on the workload, IR drop | 44.8 mW, 1.65% | 44.8 mW, 1.65% |
| APB error after a transfer that took effect | possible when `presetn` is released first | never |

## Release 1.0

Release 1.0 is commit `7c00e17`, signed off by run 11 on 2026-12-25. One `make signoff` from a clean
checkout of that commit, with an empty build folder, built the block to GDS, ran the sign-off command
(SIGNOFF PASS, 27 passed), built the hand-off views and passed their check, and passed every own
check (`signoff: 12 passed, 0 failed`, 171 minutes in all). `signoff run signoff/girasol_det.toml
--release` on that build then gave **SIGNOFF PASS** with 28 checks passed and nothing open (lock,
frozen, antenna, rebuilt, levels and faults not applicable; the lock check has no lock folder beside a
clean clone, and the locked limits were compared in this checkout with `signoff lock`).

| Figure | Run 11 |
|---|---|
| Setup at SS / hold at FF | +0.4 ps / +15.6 ps |
| Clock-pin slew at TT, port-register offset | 26.7 ps, 33.5 ps |
| Liberty slew at SS | 282.2 ps (limit 320 ps) |
| Cells, cell area, die | 54,278, 6,938 um2, 220.32 x 110.16 um |
| RVT / LVT / SLVT | 95.3 / 3.1 / 1.6% |
| Power at SS on the workload, IR drop | 44.8 mW (34.0 mW memories, estimate), 1.65% |
| Throughput, latency | 2.000 LLRs per cycle, 13 cycles |

The hand-off views (GDS, routed database, LEF abstract, Liberty models at SS and FF, netlist, SPEF,
SDC of each mode, Vt counts) are built by `make views` into `build/girasol_det/views/` and are not
committed. Memory timing and power rest on the SRAMs' typical-only views and the specification's
per-macro estimates, and stay estimates.

## Tools

The project needs the machine's EDA tools where they are installed: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, Python 3, GNU make, GNU patch, `flock` (util-linux), and the sign-off command `signoff`, which is
the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7` (OpenROAD-flow-scripts' platform folder); nothing of it is copied here.

## Test command

```
make ci
```

This runs `scripts/ci.sh`: the reference model's self checks and the vectors' regeneration, the
four-state Icarus run and its fault case, the Vt count's and the clock spread check's fault cases,
`signoff run --only lock,design,bench,coverage,mutants` (coverage held to 90% since RTL freeze), the
flow through global placement with the floorplan check and its fault case (`make ci-flow`), and
`signoff run --early` on the placed database. For ECO 1 it also applies the patch to a copy of the
RTL and testbench (`make eco1-src`), runs the same function sign-off on the patched copy
(`signoff/girasol_det_eco1.toml`), synthesizes it and runs `signoff run --early` on that netlist. For
the speed grade it makes its source copy (`make g1250-src`), runs the function sign-off on it
(`signoff/girasol_det_1250.toml`), runs its flow through global placement with the floorplan and scan
check and its fault cases (`make g1250-ci-flow`, the chains' west ends failed on the release's placed
database, and the Vt budget check failed on a database a third SLVT) and `signoff run --early` on its
placed database. Both flows run beside all of these from the start. It ends with a line `ci: N passed, M failed`. On clean
clones of `bf82ecf` and `e463c15` with an empty HOME it took 20 and 24 minutes (11 passed, 0 failed),
before the speed grade's steps. On clean clones of `53bf770` and `762aee2`, with the speed grade's
steps, it took 23.7 and 24.6 minutes (17 passed, 0 failed), each beside a tree stage of the grade
running on the same machine, so its time alone was not measured. On a clean clone of `978852f`, with
the clock spread check's fault case added, it took 22.6 minutes (18 passed, 0 failed), beside run 16's
placement and tree stages, and on a clean clone of `336574e`, with nothing else running on the
machine, 21.5 minutes (18 passed, 0 failed).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `girasol_det_pkg.sv` holds `FUSION_WIDTH` |
| `sim/` | simulation models of the zone memory macro and of the ICG cell (own simulations) |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tb/`, `tests/` | the self-checking testbench, its vectors and the own checks' bad inputs in `tests/cases/`, the four-state run, the scan-shift bench |
| `constraints/` | SDC of the `func` and `shift` modes, in ps and fF, and the flow's SDC with the test ports free |
| `flow/`, `Makefile` | the implementation flow, one Tcl script per stage, and `flow/levels/` with the settings in which a level differs from the release |
| `eco/` | ECO 1: the RTL and testbench patch, its bench list, the edit, routing and check scripts of its stage |
| `grade/` | the 1.25 GHz speed grade's design file (its patches on ECO 1's source would go here; there are none) |
| `scripts/` | own checks and reports: floorplan check, scan shift, Vt count, port-register arrival, layout picture, CI, `make signoff` |
| `signoff/` | the sign-off configurations of the block, of ECO 1 and of the speed grade, the locked limits, the released netlists' digests and the open rows (`pending`) |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the run table and the record of each run that decided something |

## Flow

Every stage saves a database under `build/girasol_det/` (ECO 1's under `build/girasol_det_eco1/`, the
speed grade's under `build/girasol_det_1250/`) and runs again only when the content of one of its
inputs changes. The levels share the scripts and the constraints. A level other than the release sets
`LEVEL`, which loads `flow/levels/LEVEL.tcl` over `flow/settings.tcl`, and the `clk` period reaches the
constraints as `CLK_PERIOD` (889 ps when unset). Every step that the grade added to a shared script is
off in the release's settings, so releases 1.0 and 1.1 must rebuild to their released final netlists,
whose digests are in `signoff/released_netlists.sha256`; `make signoff` fails when a rebuild differs
(`scripts/release_netlists.sh`, shown failing on a netlist with one cell changed). The floorplan and
grid databases of release 1.0 were rebuilt with the shared scripts and are bit for bit those of run 12;
the whole rebuild has not been run yet. OpenROAD runs with a fixed thread count (8, and 4 in the tree
and global-route stages), so that a run repeats exactly. The detailed routes of the levels take turns
by a lock (`build/route.lock`), since one takes 20 GB of the machine's 48 GB.

| Target | Stage | Database |
|---|---|---|
| `make synth` | Yosys synthesis, flat, RVT | `1_synth.v` |
| `make floorplan`, `make pdn` | outline from the synthesized area, macros, pins, taps, power grid M1 to M9 | `2_floorplan.odb`, `3_pdn.odb` |
| `make place` | timing-driven global placement, scan swap and stitching (8 chains, clock group by clock group), repair, detailed placement | `4_1_global.odb`, `4_place.odb` |
| `make cts` | clock tree on M5 wiring, memory clocks hung on the register tree, far registers moved to a nearer leaf, setup repair at SS, hold repair at SS and FF, slew repair | `5_cts.odb` |
| `make groute` | global routing M2 to M7, the same repair on its parasitics, antenna repair | `5_1_groute.odb` |
| `make route` | detailed routing | `5_2_route.odb` |
| `make vt` | Vt recovery toward RVT on extracted parasitics, a swap at a time, kept where the slack stays above 15 ps | `5_3_vt.odb` |
| `make eco` | footprint-neutral ECO: faster flavours for clock buffers over the slew target, in the speed grade clock cells swapped faster or slower to narrow the register latency spread, then faster flavours for drivers of nets with a pin over 300 ps and for cells on failing setup paths | `5_4_eco.odb` |
| `make final`, `make gds` | filler, final database, DEF and netlist, GDS streamed by KLayout | `6_final.odb`, `6_final.gds` |
| `make views` | LEF abstract, Liberty models at SS and FF, SPEF, netlist, SDC of each mode and Vt counts, from the final database (see the integration notes) | `views/` |
| `make eco1-src`, `make eco1-synth` | ECO 1's patch applied to a copy of `rtl/` and `tb/`, and that RTL synthesized as the release's was | `src/`, `1_synth.v` |
| `make eco1` | ECO 1 on release 1.0's final database: the edit (`eco/eco1.tcl`), routing of the touched nets with every other wire held (`eco/eco1_loop.py`), then the release's own finish and GDS steps and the timing around the change before and after | `5_4_eco.odb`, `6_final.odb`, `6_final.gds` |
| `make eco1-views`, `make eco1-check-views` | the hand-off views of ECO 1's database and their check | `views/` |
| `make g1250-src`, `make g1250-STAGE` | the speed grade: ECO 1's patched copy of the source, then any release stage or check (`synth` to `gds`, `views`, `check-views`, `check-floorplan`, ...) run with `LEVEL=girasol_det_1250` in its own folder | `build/girasol_det_1250/` |
| `make signoff` | the release and the speed grade built side by side to GDS, ECO 1 on the release, then `signoff run` on all three levels, the hand-off views and the own checks of each, the released netlists' digests (`scripts/signoff.sh`), and the layout pictures | |

Placement and the later stages read `constraints/flow.sdc`, which is the functional SDC with
`scan_en` and `test_mode` left free, so that the scan enable gets a buffer tree and the shift paths get
hold repair. Sign-off reads only the `func` and `shift` SDCs.

## Own checks

These cover what the sign-off command does not judge. Each has a bad input that it is seen to fail on.

| Check | Command | Bad input |
|---|---|---|
| Scan shift of every chain on the final netlist (Icarus) | `scripts/scan_shift.sh` | `--fault`: one chain cut, one flop's scan enable tied low |
| Four-state reset run, RTL and final netlist (Icarus) | `tests/xcheck/run.sh [--netlist]` | `tests/cases/xcheck_unreset_busy.patch`, `--netlist --fault` |
| Vt mix of the final netlist | `scripts/vt_count.py` | `tests/cases/vt_mix_slvt_heavy.v` |
| Floorplan, pin order and scan targets | `make check-floorplan` | `tests/cases/south_pins_swapped.tcl` |
| Hand-off views against the final DEF, the pin tables and the flat block's port timing | `make check-views` | `tests/cases/views_lef_pin_moved.py`, and the SS model taken as FF |
| Hold buffers by the endpoint they delay (report, after the tree and global route) | `scripts/hold_buffers.tcl` | |
| Port-register clock arrival against the mean (report) | `scripts/port_skew.tcl`, in the tree and route stages | |
| Released final netlists against their digests | `scripts/release_netlists.sh` | `--fault`: one cell of release 1.0's netlist changed |
| Speed grade: each main-clock chain's first and last flop in the west half | `make g1250-check-floorplan` | `make g1250-check-floorplan-scan-fault`: release 1.1's chains, which end in the east |
| Speed grade: Vt budget of the flow (20% SLVT, 40% RVT) at every stage report | `report_cells` in `flow/common.tcl` | `make g1250-check-vt-budget-fault`: a placed database a third SLVT |
| Register clock latency by clock gate, its spread and the memories' clock pins (report) | `scripts/clock_groups.tcl`, in the tree, route and (grade) ECO stages and the views | |
| Speed grade: register latency spread at SS within 40 ps, in the hand-off views and after the ECO stage | `scripts/clock_spread.py` | `tests/cases/clock_groups_wide.txt`: run 14's report, 55.6 ps |

The SDCs set no slew limit of their own, so no own clock-slew script is needed. The sign-off command
holds every register clock pin to its own limit of 60 ps at TT.

The release flow's routed ECO changes only cell flavours, which keep every wire. Repair that adds or
moves cells on the routed database failed in run 07 (RSZ-0074, then a crash in the router's callback),
so hold must be met before detailed routing. ECO 1 routes its few touched nets with every other net
held as special wiring, because the detailed router on the whole routed block rerouted every net in
reach (run 12's record).

Every own check also runs on ECO 1's netlist and database in `make signoff`: scan shift through all
eight chains (the release's stitch report is the reference), the four-state run on the patched RTL and
on the ECO's netlist, the Vt count, the floorplan check and the views' check, with the same bad inputs.
