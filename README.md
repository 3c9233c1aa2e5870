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

The layout above (220.32 x 110.16 um) is the final database of `girasol_det_eco2`, release 1.4 at
889 ps, made by run 17 at `035b0bb` and drawn by `scripts/layout_png.py`: standard cells coloured by
unit, the six macros named, the south and west pins marked, supply straps and routing left out.

## Status

Release 1.4 is **signed off**: the level `girasol_det_eco2`, release 1.1 with ECO 2 at 889 ps, whose
`STATUS` word and `COMMIT` read describe one `clk` edge (interface, section 4.2). Run 17 at `035b0bb`,
one `make signoff RECORD=1` from a fresh clone with an empty build folder and the lock beside it, gave
**SIGNOFF PASS** on it (30 passed), rebuilt releases 1.0 and 1.1 to their digests, and passed every own
check of ECO 2; `signoff run signoff/girasol_det_eco2.toml --release` on that build then gave
**SIGNOFF PASS** with 31 checks passed and nothing open. It is judged by the corrected shift
constraints, which time the reset pins through the test bypass and the hold of `scan_en` into the
`pclk` flip-flops.

Release 1.5 is **signed off**: the speed grade `girasol_det_1250` at 800 ps with ECO 2's function.
Run 18 at `d4cd105`, again one `make signoff RECORD=1` from a fresh clone with an empty build folder
and the lock beside it, gave **SIGNOFF PASS** on the grade (29 passed) and on ECO 2 (30 passed), rebuilt
releases 1.0 and 1.1 to their digests, rebuilt ECO 2's final netlist to run 17's file, and passed every
own check (`signoff: 34 passed, 0 failed`); `signoff run signoff/girasol_det_1250.toml --release` then
gave **SIGNOFF PASS** with 30 checks passed, and the same on ECO 2 with 31. In run 17 the grade had
missed setup at SS by 4.2 ps, because the tree stage hung the zone memory `u_zone_ctrl.g_ram[1]` on the
root net of `clk`, 205 ps before the register mean; the grade's tree stage now hangs memories only
beside leaves that drive no clock buffer (`61658c3`). Nothing stands in `signoff/pending`.

The earlier releases stay buildable at their commits. Each carries the `STATUS` fault: in the `clk`
cycle after a `sector_start`, a read shows ARMED, SWAPPED and bits 21:16 one edge behind SWAP_BUSY and
LOAD_BUSY, and `COMMIT` reads 1 for a set that the same `sector_start` applies (0x0000050B for
0x0005051A after a first swap of zone 5). They were also signed off under shift constraints that held
both reset pins inactive and left the hold of `scan_en` into the `pclk` flip-flops unchecked.

| Release | Level | Commit | Run | State |
|---|---|---|---|---|
| 1.0 | `girasol_det`, 889 ps | `7c00e17` | 11 | superseded by 1.1; `STATUS` fault |
| 1.1 | `girasol_det_eco1`, 889 ps | `cb7f205` | 12 | superseded by 1.4; `STATUS` fault |
| 1.2 | `girasol_det_1250`, 800 ps | `59f8dd6` | 14 | superseded by 1.3; register latency spread 55.6 ps against 40 ps |
| 1.3 | `girasol_det_1250`, 800 ps | `28e1512` | 16 | superseded by 1.5; `STATUS` fault |
| 1.4 | `girasol_det_eco2`, 889 ps | `035b0bb` | 17 | signed off; repeated at `d4cd105` in run 18 on the same final netlist |
| 1.5 | `girasol_det_1250`, 800 ps | `d4cd105` | 18 | signed off |

Releases 1.0 and 1.1 are rebuilt to their released final netlists (digests matched in runs 17 and 18) in every
`make signoff`, since ECO 2 starts from release 1.1's database and the grade's outline and pins are
judged against it. Their own verdicts and views are no longer run; run 16 at `28e1512` was the last to
run them.

Known gaps, written down and not closed: the bench's `status_edge` run does not exercise the 2-edge
rule between a commit and the `sector_start` that applies it (verification plan, section 7); the
grade's register latency spread at FF (51.1 ps in run 18's views) and its register clock skew in the
sign-off command's clocks figure (51.0 ps) are recorded but not bound, since the specification bounds
the spread at SS alone.

## ECO 2, girasol_det_eco2

ECO 2 makes the register file show `armed & ~apply`, `swapped | launch` and
`launch ? load_zone : swap_zone` in `STATUS` and the `COMMIT` read. It is a patch in `eco/` on ECO 1's
patched copy of the frozen RTL and testbench, and a scripted stage on release 1.1's routed database
(`eco/eco2.tcl`): the new fields are built from the registers that exist, the read pins move to them,
five inverters left without a load are removed, the touched nets are routed with every other wire held,
and the release's footprint-neutral ECO step then swaps flavours on the paths that the new wires slowed.
The targets are the block's (specification, section 12), and the figures below are run 17's. Run 18
rebuilt the same final netlist (MD5 `666ff200dea31d05238540b19c1bd06a`) and the same timing models, and
the sign-off command gave the same slacks.

| Target | Specification | Measured, run 17 | State |
|---|---|---|---|
| Bit-exact against the model, sustained workload | every LLR | every LLR of 12 runs, patched RTL and both netlists | met |
| `STATUS` and `COMMIT` at one edge | every field of a word at one edge | `status_edge`: 186 reads, each word as the interface gives it; fails 6 reads on release 1.1's RTL | met |
| Throughput, latency | 2.0 LLRs per cycle, at most 14 cycles | 2.000, 13 | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 99.3% branches; 30 of 30, 20 of 20 | met |
| Setup, main clock, 5% OCV | 889 ps, slack >= 0 | +0.4 ps at SS, +167.3 ps at TT, +252.6 ps at FF | met |
| Hold, every corner, both modes | slack >= 0 | +13.2 ps at FF, +27.2 ps at TT, +36.1 ps at SS, in both modes | met |
| Shift at 100 MHz, reset pins and scan enable timed | slack >= 0 | setup +477.7 ps at SS; hold as above | met |
| Clock-pin slew at TT, port-register offset | 60 ps, 44.5 ps | 26.7 ps, 33.5 ps | met |
| Outline, pins, placement, clock tree | release 1.1's | frozen check passed: ports, pins, pin order, outline, placement and clock tree against release 1.1's final database | met |
| ECO plan | 13 added, 5 removed, 0 moved, at most 39 nets rerouted | 13, 5, 0, 39 (34 new or rerouted, 5 removed); 8 cells one flavour faster in the ECO step | met |
| Vt mix at sign-off | SLVT <= 25%, RVT >= 35% | SLVT 1.6%, LVT 3.2%, RVT 95.3% (own count on the final netlist) | met |
| Static IR drop | 3% per rail | 1.65% (10.4 mV), fed at the M9 pins | met |
| DRC, LVS, routing | no marker | 0, passed, 0 | met |
| Power, functional workload at SS | recorded | 44.8 mW, of which 34.0 mW in the memories (estimate, see the integration notes) | recorded |
| Own checks | pass | scan shift, four-state run (RTL and netlist), Vt count, floorplan, hand-off views: each passed, each also failing on its bad input | met |

Memory timing rests on the kit's typical-only views of the two SRAMs, and memory power on Liberty and
the specification's per-macro estimates, so both are estimates.

## Speed grade, girasol_det_1250

The speed grade is the block's function at a `clk` period of 800 ps (2.5 Gb/s), in release 1.1's
outline, ports, pins and pin order (specification, section 11). It is built from the shared scripts with
the settings of `flow/levels/girasol_det_1250.tcl`: release 1.1's outline, scan chains out and back from
the west edge, clock gates at the centre of their registers, LVT clock buffers with delay buffers ahead
of early gates, memory clock buffers hung only beside leaves that drive no clock buffer and raised
toward the register mean, registers moved off nets above the tree's leaves, a Vt budget of at most
20% SLVT and at least 40% RVT at every stage, and, in the routed ECO stage, clock cells swapped between Vt flavours to narrow the register latency spread. Its
source is now ECO 1's and ECO 2's patched copy, with no patch of its own.

![Speed grade layout](runs/layout_g1250.png)

The picture is release 1.5's final database, run 18 at `d4cd105`, drawn by `scripts/layout_png.py`.

Release 1.5 (run 18) meets every target of the grade with ECO 2's function. Run 17 had built the same
placed database and missed setup at SS by 4.2 ps on the write data of `u_zone_ctrl.g_ram[1]`: the tree
stage hangs each memory's clock buffer from the net above the nearest leaf, and the builder had left a
register on a level-1 net, so that net counted as a leaf and the memory was driven from the root net,
205 ps before the register mean. With `memory_pure_leaf` in the grade's settings the memory hangs
beside a leaf that drives no clock buffer, and all six memory clock pins sit -21.3 to -0.2 ps from the
register mean at SS in the hand-off views. Run 18's record (`runs/18_release_1_5.rst`) compares the
stages with run 17's.

| Target | Specification | Run 18, `d4cd105` (release 1.5) | Run 16, `28e1512` (release 1.3) | State |
|---|---|---|---|---|
| Bit-exact, `STATUS` and `COMMIT` at one edge | every LLR; every field at one edge | the bench's 12 runs, `status_edge` among them, on the patched RTL and on the synthesized and final netlists | `STATUS` fault | met |
| Setup at SS, 5% OCV | 800 ps, slack >= 0 | +1.5 ps (+147.0 ps at TT, +202.8 ps at FF) | +6.5 ps (+154.8 ps at TT, +198.7 ps at FF) | met |
| Hold, every corner, both modes | slack >= 0 | +22.0 ps at SS, +13.9 ps at FF, +14.7 ps at TT | +22.7 ps at SS, +12.0 ps at FF, +14.4 ps at TT | met |
| Shift at 100 MHz, reset pins and scan enable timed | slack >= 0 | setup +412.3 ps at SS; hold as above | +410.2 ps at SS (resets held, `scan_en` hold to `pclk` not timed) | met |
| Outline, ports, pins, pin order | release 1.1's | frozen table and width and height goals passed | passed | met |
| Register latency spread at SS (own check) | 40 ps | 31.9 ps in the hand-off views, 30.8 ps after the ECO stage | 37.6 ps, 33.5 ps | met |
| Memory clock pins against the register mean, SS | reported (specification, section 11.3) | -21.3 to -0.2 ps | -21.4 to -1.5 ps | recorded |
| Port-register offset, clock-pin slew at TT | 40 ps, 60 ps | 7.0 ps, 22.7 ps | 13.3 ps, 21.8 ps | met |
| Every `clk` chain ends in the west | first and last flop west of the core centre | all seven (own check) | all seven | met |
| Vt at sign-off | SLVT <= 25%, RVT >= 35% | 19.3%, 63.6% (own count) | 20.0%, 63.4% | met |
| Static IR drop | 3% per rail | 2.08% | 1.73% | met |
| DRC, LVS, routing | no marker | 0, passed, 0 | 0, passed, 0 | met |
| Power at SS (memories by estimate and Liberty) | recorded | 49.9 mW, of which 36.0 mW in the memories (E) | 50.0 mW, 36.0 mW (E) | recorded |
| Detailed route | one route at a time | 33.0 minutes, 20.5 GB; machine peak 45.6 GB of 47 GB (sampled) with two release checks beside the own checks | 69.1 minutes, 19.9 GB; 42.7 GB | recorded |

## Tools

The project needs the machine's EDA tools where they are installed: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, Python 3, GNU make, GNU patch, `flock` (util-linux), and the
sign-off command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS is signed
off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7` (OpenROAD-flow-scripts' platform folder);
nothing of it is copied here.

## Test command

```
make ci
```

This runs `scripts/ci.sh`: the reference model's self checks and the vectors' regeneration, the
four-state Icarus run and its fault case, the Vt count's and the clock spread check's fault cases,
`signoff run --only lock,design,bench,coverage,mutants` on the frozen RTL (coverage held to 90% since
RTL freeze), the flow through global placement with the floorplan check and its fault case
(`make ci-flow`), and `signoff run --early` on the placed database. For ECO 2 it applies both patches to
a copy of the RTL and testbench (`make eco2-src`), runs the same function sign-off on the patched copy
(`signoff/girasol_det_eco2.toml`), synthesizes it and runs `signoff run --early` on that netlist. For the
speed grade it makes its source copy (`make g1250-src`), runs the function sign-off on it, runs its flow
through global placement with the floorplan and scan check and its fault cases (`make g1250-ci-flow`,
the chains' west ends failed on the release's placed database, and the Vt budget check failed on a
database a third SLVT) and `signoff run --early` on its placed database. Both flows run beside all of
these from the start. It ends with a line `ci: N passed, M failed`. On a clean clone of
`035b0bb` with an empty HOME it took 25.4 minutes (18 passed, 0 failed), beside run 17's last hour,
and on a clean clone of `6b0cc29`, with nothing else running, 21.4 minutes (18 passed, 0 failed). On a
clean clone of `7d1b4c3` with an empty HOME and an idle machine it took 17.6 minutes (18 passed, 0
failed).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the frozen RTL of release 1.0, one module per file; `girasol_det_pkg.sv` holds `FUSION_WIDTH` |
| `sim/` | simulation models of the zone memory macro and of the ICG cell (own simulations) |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tb/`, `tests/` | the self-checking testbench, its vectors and the own checks' bad inputs in `tests/cases/`, the four-state run, the scan-shift bench |
| `constraints/` | SDC of the `func` and `shift` modes, in ps and fF, and the flow's SDC with the test ports free |
| `flow/`, `Makefile` | the implementation flow, one Tcl script per stage, and `flow/levels/` with the settings in which a level differs from the release |
| `eco/` | ECO 1 and ECO 2: the RTL and testbench patches, ECO 2's design file, the edit scripts, the routing loop of the touched nets and the timing report around a change |
| `grade/` | the speed grade's design file |
| `scripts/` | own checks and reports: floorplan check, scan shift, Vt count, port-register arrival, clock spread, layout picture, CI, `make signoff` |
| `signoff/` | the sign-off configurations of every level, the locked limits, the released netlists' digests and the open rows (`pending`) |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the run table and the record of each run that decided something |

## Flow

Every stage saves a database under `build/LEVEL/` and runs again only when the content of one of its
inputs changes. The levels share the scripts and the constraints. A level other than the release sets
`LEVEL`, which loads `flow/levels/LEVEL.tcl` over `flow/settings.tcl`, and the `clk` period reaches the
constraints as `CLK_PERIOD` (889 ps when unset). Every step that the grade added to a shared script is
off in the release's settings, so releases 1.0 and 1.1 rebuild to their released final netlists, whose
digests are in `signoff/released_netlists.sha256`; `make signoff` fails when a rebuild differs
(`scripts/release_netlists.sh`, shown failing on a netlist with one cell changed). OpenROAD runs with a
fixed thread count (8, and 4 in the tree and global-route stages), so that a run repeats exactly. The
detailed routes of the levels take turns by a lock (`build/route.lock`), since one takes 20 GB of the
machine's 48 GB.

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
| `make eco1` | ECO 1 on release 1.0's final database (`eco/eco1.tcl`, then `eco/route_loop.py`), then the release's finish and GDS steps; `eco1-src` and `eco1-synth` make its source and reference netlist | `build/girasol_det_eco1/` |
| `make eco2-src`, `make eco2-synth` | ECO 1's and ECO 2's patches applied to a copy of `rtl/` and `tb/`, and that RTL synthesized as the release's was, the reference of the ECO's equivalence proof | `build/girasol_det_eco2/` |
| `make eco2` | ECO 2 on release 1.1's final database: the edit (`eco/eco2.tcl`), routing of the touched nets with every other wire held (`eco/route_loop.py`), the release's ECO step (`flow/eco.tcl`), finish and GDS, and the timing around the changed fields before and after | `5_4_eco.odb`, `6_final.odb`, `6_final.gds` |
| `make eco2-views`, `make eco2-check-views` | the hand-off views of ECO 2's database and their check | `views/` |
| `make g1250-src`, `make g1250-STAGE` | the speed grade: the patched copy of the source, then any release stage or check (`synth` to `gds`, `views`, `check-views`, `check-floorplan`, ...) run with `LEVEL=girasol_det_1250` in its own folder | `build/girasol_det_1250/` |
| `make signoff` | release 1.0 and the speed grade built side by side to GDS, ECO 1 and ECO 2, the released netlists' digests, then `signoff run` on ECO 2 and the grade, their hand-off views and own checks (`scripts/signoff.sh`), and the layout pictures | |

`make eco1-views` and `make eco1-check-views` still build and check release 1.1's views, which
`make signoff` no longer runs; they ran last in run 16 at `28e1512`.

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

The bench's `status_edge` run is a test, not an own check; the sign-off's faults check plants release
1.1's read in ECO 2's RTL (`tests/cases/status_edge_release_1_1.patch`) and the bench must catch it.

The SDCs set no slew limit of their own, so no own clock-slew script is needed. The sign-off command
holds every register clock pin to its own limit of 60 ps at TT.

The release flow's routed ECO changes only cell flavours, which keep every wire. Repair that adds or
moves cells on the routed database failed in run 07 (RSZ-0074, then a crash in the router's callback),
so hold must be met before detailed routing. The ECOs route their touched nets with every other net
held as special wiring, because the detailed router on the whole routed block rerouted every net in
reach (run 12's record).
