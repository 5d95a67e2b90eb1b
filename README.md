# Balingen-ESF

Balingen-ESF is the encrypted spill FIFO of a confidential-compute inference accelerator.
It encrypts 2 KiB activation and KV-cache segments with AES-CTR on their way to DRAM, tags them with the
GHASH tag of AES-GCM, and verifies and decrypts them on their way back.
The chip carries eight instances, one per LPDDR5X x16 channel.
The block `esf` is one flat ASAP7 block at 1.0667 GHz (937.5 ps at SS, 0.63 V, 100 C) with nine SRAM macros.

The block is not signed off. The flow meets the timing target at placement and at global routing (run
`route-2`); detailed routing, the final layout and the whole sign-off run of `route-2` are recorded in
`runs/route-2.rst` as they complete.

![Placement of run place-4](runs/place-4/3_place.png)

Placement of run `place-4` (RTL `570a062`, flow `cf9f6aa`): SRAM macros in grey, the 128-slice register
stack in red, 289.8 x 192.8 um core.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Segment throughput at the MAC, mixed (`seg_cycles`) | 130 cycles or fewer | 130 | bench `test=workload`, `570a062` |
| Spill-only and refill-only throughput | 130 cycles or fewer | 130 and 130 | bench `test=workload`, `570a062` |
| Verify latency (`verify_cycles`) | 8 cycles or fewer | 8 | bench `test=workload`, `570a062` |
| Testbench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, `570a062` |
| Coverage, lines and branches | 90% | 99.8% and 98.9% | `signoff run --only ...,coverage`, `570a062` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only ...,mutants`, `5c468e4` |
| Setup slack at SS after placement | -47 ps or better (5% of the period) | -0.7 ps | `place-4`, repeated by `place-5` (`08d31c6`) |
| Setup and hold slack, every mode and corner, routed | 0 ps or more | not measured | open |
| Standard cells at synthesis | about 48,000 planned, 96,000 ceiling | 108,513 | `place-4` |
| Starting utilization | 46% | 46.00% | `place-4` |
| Aspect ratio | about 1.5:1 | 1.503 | `place-4` |
| Pin edges, clock pin at the southwest corner | per interface | pass | `place-4`, `flow/checks/check_floorplan.tcl` |
| Scan | 16 chains, every flop | 16 chains, 18,891 flops, 6 lockup latches | `place-4`, `flow/checks/check_place.tcl` |
| SLVT share of cells | 35% or less | 3.7% | `place-4` |
| Slice register displacement after the last repair | 2 um or less | 0.000 um | `place-4` |
| Global-route overflow at placement | none | none (20.94% of resources) | `place-4` |
| Setup slack at SS after global routing | -47 ps or better | +2.0 ps (hold -38.3 ps at FF, repaired in the ECO) | `route-2`, `d2f83ea` |
| Global-route overflow after the tree | none | none (22.43% of resources) | `route-2`, `d2f83ea` |
| Clock insertion delay, skew | 350 ps, 80 ps | 371.3 ps (not met) and 70.3 ps at SS, placement estimate | `route-2`, `6eaafff` |
| Static IR drop per rail | 3% or less | not measured | open |
| DRC, LVS, antennas | clean | not measured | open |

The planned 48,000 cells are corrected by the count: only `DIGIT_W` = 128 keeps the 130-cycle throughput
(design review DR-10). At `DIGIT_W` = 64 the synthesis of RTL `570a062` gives 90,893 cells (`make synth DIGIT_W=64`;
90,253 at the first synthesis, run `place-1`).

## Build and test

| Command | What it does |
|---|---|
| `make test` | Model tests, the bench with coverage and mutants, synthesis through placement with the own checks and the early sign-off run, and the own checks on their bad inputs (what CI runs) |
| `make place` | Synthesis, floorplan, pins, macros, power grid, slices, global placement, scan, repair, reports |
| `make signoff` | Every stage from a clean build to GDS and the views, the whole `signoff` run, and the own checks |
| `make model` | The Murphi models of the ordering protocol and the counter cache (Rumur, about 5 minutes; not in CI) |

Outputs go to `build/` (make it a link to a folder outside the checkout). `runs/` records each run.

## Tools

- `signoff`, the project's sign-off command (required; only SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts with Yosys and OpenROAD (`$FLOW_HOME`) and the ASAP7 kit
- Verilator and Icarus Verilog
- Python 3 with `cryptography` and `pytest` (installed by `.ci/run`)
- Rumur (Debian package `rumur`), for `make model` only

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | Specification: units, memories, clocks, resets, data format, budgets, floorplan, clock tree |
| `doc/interface.rst` | Ports, registers and what is seen at them |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `runs/index.rst` | Table of the runs and their records |

## Closed and open

Closed:

- RTL at full size, with the fixes of design review findings DR-1 to DR-10 and of the six cases of the second review
- Reference model, bench vectors, protocol models
- Testbench: twelve runs, throughput 130 cycles mixed, spill-only and refill-only, verify 8 cycles
- Constraints by mode, and the flow through placement with the timing target met at SS (`place-4`)

Open:

- Detailed routing, ECO, GDS and hand-off views of the current RTL (run `route-2`). The detailed router
  peaks at about 41 GB on this block with jemalloc (`flow/backend.mk` preloads it); with glibc's allocator
  it held 33 GB at 30% of its first pass and was stopped there.
- Clock insertion at SS: 371.3 ps against 350 ps on the tree of `route-2` (placement estimate); skew
  70.3 ps meets 80 ps
- The whole `signoff` run, power and IR drop, DRC and LVS
- Gate-level simulation, equivalence and crossings, which need the final netlist
- Clock insertion and skew (own check `flow/checks/clock_tree.tcl`) and the scan flush (`tests/scan/`) on the final netlist
- Two surviving mutants change only timing that the specification leaves open: the reset value of
  `u_spill.slots_used` (two of four staging slots usable, throughput still 130) and the end of a key load
  three cycles early (`u_regs.draining`)
- A counter write (commit) that misses and whose fill fails is dropped while the spill still ends OK; the next
  refill of that segment is poisoned (spills stay blocked until the next key load, so no version repeats)
