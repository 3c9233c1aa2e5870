# Girasol-DET

Girasol-DET is the three-reader neural soft detector of a TDMR read channel. In every cycle of its
1.125 GHz clock it takes two 6-bit samples from each of three readers on adjacent tracks, aligns the
readers down-track through one line buffer each, runs a three-layer integer network (per-reader
convolution, cross-reader fusion of width 5, output layer) and emits two 6-bit LLRs, whose signs are
the hard decisions. Parameters for 64 zones sit in three zone memories and are swapped in at sector
boundaries without a bubble. Configuration is APB3 on its own clock. The block is written in
SystemVerilog and implemented on ASAP7 with the project's own Yosys and OpenROAD Tcl flow, placed flat
with six SRAM macros.

![Placed layout](runs/layout_place.png)

The placed layout above (220.32 x 110.16 um; line buffers and zone memories on the north edge, sample and
LLR pins on the south edge) is from run 05, commit `2f172b1`.

## Status

The RTL, the reference model, the testbench and the flow through placement are in place, and first
clock-tree and global-route stages have run on the earlier F = 4 placement (run 06). The design is
**not signed off**: detailed routing, the GDS and the full sign-off run have not been made yet,
placed timing at SS misses 889 ps by the figure below, and setup on global-route parasitics missed by
82 ps in run 06. The RTL is not frozen, so the outline is not fixed yet.

The targets against the measured results are given below. Each figure names the run and the commit
that made it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bit-exact against the model, sustained workload | every LLR | every LLR of 11 runs | `signoff run --only bench`, `2f172b1` | met (RTL) |
| Throughput | 2.0 LLRs per cycle | 2.000 | bench `workload`, `2f172b1` | met (RTL) |
| Latency | at most 14 cycles | 13 | bench `workload`, `2f172b1` | met (RTL) |
| Coverage | 90% lines and branches | passed | `signoff run --only coverage`, `2f172b1` | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff run --only mutants`, `2f172b1` | met |
| Main clock at SS, 5% OCV | 889 ps, setup slack >= 0 | -13.8 ps placed (TNS -135.1 ps, ideal clocks) | run 05, `2f172b1` | open |
| Outline | 2:1 at 53% | 220.32 x 110.16 um die, 52.3% at the floorplan | run 05 floorplan | met (not frozen) |
| Cells | about 52,000 (estimate) | 50,853 placed, 52,073 synthesized | run 05 | recorded |
| Vt mix at sign-off | SLVT <= 25%, RVT >= 35% | SLVT 0.3%, LVT 9.7%, RVT 90.0% after placement | run 05 | open (not signed off) |
| Static IR drop | 3% per rail | not measured | | open |
| Hold at FF, sign-off | all checks | not run | | open |

## Tools

The project needs the machine's EDA tools where they are installed: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, Python 3, GNU make, and the sign-off command `signoff`, which is
the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7` (OpenROAD-flow-scripts' platform folder); nothing of it is copied here.

## Test command

```
make ci
```

This runs `scripts/ci.sh`: the reference model's self checks and the vectors' regeneration, the
four-state Icarus run and its fault case, `signoff run --only lock,design,bench,coverage,mutants`, the
flow through global placement with the floorplan check and its fault case (`make ci-flow`), and
`signoff run --early` on the placed database. It ends with a line `ci: N passed, M failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `girasol_det_pkg.sv` holds `FUSION_WIDTH` |
| `sim/` | simulation models of the zone memory macro and of the ICG cell (own simulations) |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tb/`, `tests/` | the self-checking testbench, its vectors in `tests/cases/`, the four-state run |
| `constraints/` | SDC of the `func` and `shift` modes, in ps and fF |
| `flow/`, `Makefile` | the implementation flow, one Tcl script per stage |
| `scripts/` | own checks and reports: floorplan check, cell and Vt counts, layout picture, CI |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the run table and the record of each run that decided something |

## Flow

`make place` runs synthesis, floorplan, power grid, global placement with scan stitching, and
detailed placement with repair, each saving a database under `build/girasol_det/`; `make cts` and
`make groute` add the clock tree and global routing. A stage runs again only when the content of one
of its inputs changes. OpenROAD runs with 8 threads (4 in the tree and routing stages). Detailed
routing, Vt recovery, finishing, hand-off views and `make signoff` are not written yet.
