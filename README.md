# Balingen-ESF

Balingen-ESF is the encrypted spill FIFO of a confidential-compute inference accelerator.
It encrypts 2 KiB activation and KV-cache segments with AES-CTR on their way to DRAM, tags them with the
GHASH tag of AES-GCM, and verifies and decrypts them on their way back.
The chip carries eight instances, one per LPDDR5X x16 channel.
The block `esf` is one flat ASAP7 block at 1.0667 GHz (937.5 ps at SS, 0.63 V, 100 C) with nine SRAM macros.

The RTL is frozen at commit `87fe322` (RTL freeze), and the outline with it.

The block is not signed off. Run `route-2` took it from the placed database through clock tree, routing
and fill to GDS and the hand-off views, and ran the whole `signoff` on it. That run ended SIGNOFF FAIL
with 25 checks passed and three failed: rtl, slack (setup and hold) and electrical (slew, scan-port
buffers). `signoff/pending` lists each failed item with its reason. Clock insertion at SS is open too.

![Final layout of run route-2](runs/route-2/6_final.png)

Final database of run `route-2` (RTL `570a062`; tree `6eaafff`, routing `d2f83ea`): SRAM macros in grey,
the 128-slice register stack in red, flops in blue, clock gates in green; fill and taps left out.
Die 302.8 x 205.7 um (62,293.5 um2), core 289.8 x 192.8 um (55,871.1 um2), as signoff measures them.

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
| Setup slack, routed (signoff, extracted) | 0 ps or more | -100 ps at SS, func (215 endpoints): not met | `route-2`, whole `signoff` run |
| Hold slack, routed (signoff, extracted) | 0 ps or more | -46.7 ps func (FF), -217 ps shift (SS): not met | `route-2`, whole `signoff` run |
| Standard cells at synthesis | about 48,000 planned, 96,000 ceiling | 108,513 | `place-4` |
| Starting utilization | 46% | 46.00% | `place-4` |
| Aspect ratio | about 1.5:1 | 1.503 | `place-4` |
| Pin edges, clock pin at the southwest corner | per interface | pass | `place-4`, `flow/checks/check_floorplan.tcl` |
| Scan | 16 chains, every flop | 16 chains, 18,891 flops, 6 lockup latches | `place-4`, `flow/checks/check_place.tcl` |
| SLVT share of cells | 35% or less | 5.9% (7,993 of 135,773 cells) | `route-2`, final database |
| Slice register displacement after the last repair | 2 um or less | 0.000 um (2,432 registers) | `route-2`, final database |
| Global-route overflow at placement | none | none (20.94% of resources) | `place-4` |
| Setup slack at SS after global routing | -47 ps or better | +2.0 ps (hold -38.3 ps at FF) | `route-2`, `d2f83ea` |
| Global-route overflow after the tree | none | none (22.43% of resources) | `route-2`, `d2f83ea` |
| Clock insertion delay, skew (own check, extracted) | 350 ps, 80 ps | SS 356.6 ps (not met) and 71.4 ps; TT 284.9 and 58.8 ps; FF 246.5 and 52.0 ps | `route-2`, `make check-clock` |
| Clock-pin slew at TT; port registers near the mean arrival | 60 ps; 46.9 ps (5% of the period) | 35.5 ps; 20.8 ps at SS | `route-2`, whole `signoff` run |
| Scan flush, 16 chains, final netlist | no bit wrong | pass, 256 bits a chain | `route-2`, `make check-scan` |
| Static IR drop per rail | 3% or less | VDD 1.47%, VSS 1.39% | `route-2`, whole `signoff` run |
| Power at the workload (TT, func) | none set | 120.3 mW | `route-2`, whole `signoff` run |
| DRC, LVS, routing | clean | pass: DRC on 131 of 651 windows (signoff's sample); 0 opens, 0 shorts, 0 router violations | `route-2`, whole `signoff` run |
| Slew, capacitance, port buffers | Liberty's limits | 299 pins over 320 ps at SS; 6 `scan_in` ports without a buffer: not met | `route-2`, whole `signoff` run |

The planned 48,000 cells are corrected by the count: only `DIGIT_W` = 128 keeps the 130-cycle throughput
(design review DR-10). At `DIGIT_W` = 64 the synthesis of RTL `570a062` gives 90,893 cells (`make synth DIGIT_W=64`;
90,253 at the first synthesis, run `place-1`).

## Build and test

| Command | What it does |
|---|---|
| `make test` | Model tests, the bench with coverage and mutants, synthesis through global placement and scan stitching (legalised) with the own checks and the early sign-off run, and the own checks on their bad inputs (what CI runs) |
| `make place` | Synthesis, floorplan, pins, macros, power grid, slices, global placement, scan, repair, reports |
| `make signoff` | Every stage from a clean build to GDS and the views, the whole `signoff` run, and the own checks |
| `make cts`, `make route`, `make final` | Back end from the placed database: tree and repair, global and detailed routing, fill and GDS (`flow/backend.mk`) |
| `make views`, `make handoff RUN=NAME` | Hand-off views, and the folder of views, GDS, netlist and placement report with its manifest (`flow/handoff.mk`) |
| `make placement-report`, `make check-handoff` | Slice register placement report (fails above 2 um); read-back of every hand-off view |
| `make check-clock`, `make check-scan` | Clock insertion and skew at SS, TT and FF in both modes; scan flush of the final netlist |
| `make check-fourstate`, `make check-fourstate-netlist`, `make check-fourstate-fail` | Four-state reset test in Icarus: no control output unknown after each reset, on the RTL and on the final netlist (with `scan_out` in shift mode); and its failure on an RTL copy without one reset |
| `make model` | The Murphi models of the ordering protocol and the counter cache (Rumur, about 5 minutes; not in CI) |

Outputs go to `build/` (make it a link to a folder outside the checkout). `runs/` records each run.

## Tools

- `signoff`, the project's sign-off command (required; only SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts with Yosys and OpenROAD (`$FLOW_HOME`) and the ASAP7 kit
- Verilator and Icarus Verilog
- Python 3 with `cryptography` and `pytest` (installed by `.ci/run`)
- Rumur (Debian package `rumur`), for `make model` only
- jemalloc (Debian package `libjemalloc2`), preloaded for detailed routing where present (`flow/backend.mk`)

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | Specification: units, memories, clocks, resets, data format, budgets, floorplan, clock tree |
| `doc/interface.rst` | Ports, registers and what is seen at them |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `doc/integration.rst` | Integration notes: views, pins, power, clocks, port budgets, resets, key change, AES engine, scan, read-back |
| `runs/index.rst` | Table of the runs and their records |

## Closed and open

Closed:

- RTL at full size, with the fixes of design review findings DR-1 to DR-10 and of the six cases of the second review
- Reference model, bench vectors, protocol models
- Testbench: twelve runs, throughput 130 cycles mixed, spill-only and refill-only, verify 8 cycles
- Constraints by mode, and the flow through placement with the timing target met at SS (`place-4`)
- Clock tree, global and detailed routing (0 violations), fill, GDS and the hand-off views (run `route-2`)
- In the whole `signoff` run of `route-2`: bench, coverage, mutants, gatesim, size, equiv, structure,
  crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, clocks, sdc,
  constrained, exceptions and goals pass
- Scan flush of the 16 chains on the final netlist; clock skew at every corner

Open (`signoff/pending` gives each failing item of `signoff` with its reason):

- Setup at SS: -100 ps on the extracted layout. Select registers such as `u_refill.cipher_read` drive the
  slice stack through chains of buffers. The RTL change is to register copies of each such select, one a
  group of slices; the ECO on the extracted layout comes first.
- Hold: -46.7 ps in functional mode (a chain's first scan input straight from its port) and -217 ps in
  shift mode (D-pin paths from `pclk` to `clk` registers, timed together in shift mode). The ECO stage
  (`flow/eco.tcl`) was not run in `route-2`.
- Slew: 299 pins over Liberty's 320 ps at SS on the extracted layout; 6 `scan_in` ports with no buffer.
- rtl: 147 registers' next states differ from the RTL (`u_mac.hash_key_q` first), 381 are undecided; the
  final netlist equals the synthesised one (equiv) and both pass the bench (gatesim). The cause is open.
- Clock insertion at SS: 356.6 ps against 350 ps (the latest register is `reset_axi`); TT and FF pass.
- Four-state reset test: on the netlist, a core reset alone from power-up leaves the unreset APB half of the
  bridge free to send an access that it may hold, which can set `ERR_STATUS.CMD` and so `irq`. The RTL run does
  not show this, because an unknown `if` condition takes the `else` branch there. The test leaves `irq` out in
  that sequence until the next core reset; at power-up `apb_presetn` must be asserted with or before `rst_n`.
- Hand-off models: `esf_ss.lib` and `esf_ff.lib` are optimistic against the flat block by up to 54.1 ps at SS
  (`make check-handoff`, tolerance 10 ps), because `write_timing_model` left out the derates and wrote one
  clock-to-output table an edge; `doc/integration.rst` tells integration how to time the block meanwhile
- Detailed routing peaks at 41.6 GB with jemalloc (`flow/backend.mk` preloads it); with glibc's allocator
  it held 33 GB at 30% of its first pass and was stopped there.
- Two surviving mutants change only timing that the specification leaves open: the reset value of
  `u_spill.slots_used` (two of four staging slots usable, throughput still 130) and the end of a key load
  three cycles early (`u_regs.draining`)
- `apb_penable` is not read: the bridge starts an access in its setup phase and holds `apb_pready` low for
  at least four `pclk` cycles, so it serves a master that keeps to the APB protocol
