# Balingen-ESF

Balingen-ESF is the encrypted spill FIFO of a confidential-compute inference accelerator.
It encrypts 2 KiB activation and KV-cache segments with AES-CTR on their way to DRAM, tags them with the GHASH
tag of AES-GCM, and verifies and decrypts them on their way back. The chip carries eight instances, one per
LPDDR5X x16 channel.
The block `esf` is one flat ASAP7 block at 1.0667 GHz (937.5 ps at SS, 0.63 V, 100 C) with nine SRAM macros.
The RTL is frozen at commit `87fe322`, and the outline with it: die 302.778 x 205.740 um, core 289.818 x 192.780 um.

![Final layout of run clean-1](runs/clean-1/6_final.png)

Final layout of run `clean-1` (`make final-image`): SRAM macros in grey, the 128-slice register stack in red,
flops in blue, clock gates in green, other cells in light grey, pins in orange.

## Targets and results

Release 1.1 (commit `eb35b63`) holds run `eco-5`'s layout, built across several commits and build-folder
states. Run `clean-1` built the block from an empty build folder in a clean clone: its final layout gives
SIGNOFF PASS in the whole `signoff` run with `--record` (`lock` passed) and every own check passes. That
build was resumed after stops with the clone brought forward to the ECO fixes of the time (`b24d917` to
`17781b8`), so it is not a release. Release 1.2, one `make -j3 signoff SIGNOFF_ARGS=--release` from an empty
build folder in a clean clone of `58dd447`, has run to the second ECO round's routing and repeats run
`clean-1` to the last digit so far. It takes longer than a working session, so it is resumed by the same
command after a stop (run record `release-1.2`). Until it passes, the block is not signed off.

Figures of the frozen RTL come from run `route-3` and the bench of `87fe322`. The sign-off figures come from
the record run of `clean-1` (`runs/signoff.csv`, clone at `17781b8`) and its own checks, except where a row
names `eco-5`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Segment throughput at the MAC (mixed, spill-only, refill-only), verify latency | 130 cycles, 8 cycles | 130, 130 and 130 cycles, 8 cycles | bench `test=workload`, `87fe322` |
| Testbench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, `87fe322` |
| Coverage (lines, branches), mutants caught (all, control) | 90%, 26 of 30 and 14 of 20 | 99.8% and 99.1%, 30 of 30 and 20 of 20 | `signoff run --only ...,coverage,mutants`, `87fe322` |
| Four-state reset test | no control output unknown | pass in all three sequences on the RTL and all four on the final netlist | `make check-fourstate`, `87fe322`; `eco-5` |
| Standard cells | about 48,000 planned, 96,000 ceiling | 110,327 at synthesis; 122,886 (18,733.3 um2) in the final netlist | `route-3`; `clean-1` |
| Starting utilization, die area, aspect ratio, pin edges and clock pin | 46%, 62,300 um2 or less, about 1.5:1, per interface | 46.37%, 62,293.5 um2, 1.503, pass | `route-3`, `make check-floorplan` |
| Scan | 16 chains, every flop | 16 chains, 18,949 flops, 6 lockup latches | `route-3`, `make check-place` |
| SLVT share of cells | 35% or less | 4.3% after placement, 7.3% at global route, 7.6% in the final netlist | `eco-5`'s `make signoff`; `route-3`; `eco-5` |
| Slice register displacement after the last repair | 2 um or less | 0.000 um (2,488 registers) | `route-3` |
| Setup slack at SS after placement and after global routing | -47 ps or better | -0.8 ps and +14.5 ps (hold -20.3 ps at FF, left to the ECO) | `route-3` |
| Global-route overflow, detailed routing | none, no violation | none (25.66% of resources), 0 violations with every net routed (2 h 52 min, peak 40.4 GB on 8 threads) | `route-3` |
| Clock insertion delay and skew (own check) | 350 ps, 80 ps | 344.6 and 72.5 ps at SS, 281.9 and 68.1 ps at TT, 250.1 and 67.0 ps at FF (347.9 and 84.2 ps at SS before the ECO) | `clean-1`, `make check-clock` |
| Setup slack, routed and extracted | 0 ps or more | +10.4 ps at SS, +135.3 ps at TT, +192.9 ps at FF (-14.0 ps at SS before the ECO) | `clean-1` |
| Hold slack, routed and extracted | 0 ps or more | +6.1 ps at FF in both modes (`u_refill.u_keystream.entry[19][3]` to `u_spill.gen_request_block[7]`), +13.3 ps at TT, +23.5 ps at SS | `clean-1` |
| Slew, capacitance, port buffers | Liberty's limits | no pin over at any corner (worst slew 290.7 ps at SS, worst load 22.05 of 23.04 fF at FF), every port buffered | `clean-1` |
| Clock-pin slew at TT, port registers near the mean arrival | 60 ps, 46.9 ps | 51.5 ps, 24.5 ps at SS and 26.5 ps at FF | `eco-5`, `1bb0b37` |
| Scan flush of the final netlist | no bit wrong | pass, 1,183 to 1,185 flops a chain | `eco-5`, `make check-scan` |
| Static IR drop per rail | 3% or less | VDD 1.47%, VSS 1.39% | `clean-1` |
| Power at the workload (TT, func) | none set | 123.7 mW, 69.5 mW of it in the SRAM macros | `clean-1` |
| DRC, LVS, routing check | clean | pass (DRC on signoff's sample of 131 of 651 windows, 0 of 124,222 nets open in LVS, 0 opens of 124,220 signal nets in routing, 0 shorts, 0 router violations; 1,248,782 um of wire) | `clean-1` |
| RTL against the final netlist (`rtl`) | every register matches | every compare point matches (309 of 19,177 registers by 64 random runs, not a full proof) | `eco-5`, `1bb0b37` |
| Hand-off views read back | every view, models within 10 ps of the flat block | every view, every port group within 4.6 ps at SS and FF | `eco-5`, `make check-handoff` |

The planned 48,000 cells are corrected by the count, because only `DIGIT_W` = 128 keeps the 130-cycle throughput
(design review DR-10). At 64 the synthesis of RTL `570a062` gives 90,893 cells (90,253 in run `place-1`).

## Build and test

| Command | What it does |
|---|---|
| `make test` | Model tests, the bench with coverage and mutants, the four-state reset test, synthesis and the floorplan, a global placement without the timing and routability modes in CI's own folder (`build/flow/ci`), scan stitching and legalisation, with the own checks, their bad inputs and the early sign-off run at once, and the ECO rounds' resume after a stop with a stand-in for OpenROAD (what CI runs) |
| `make place` | Synthesis, floorplan, pins, macros, power grid, slices, global placement, scan, repair, reports |
| `make signoff` | Every stage from a clean build to GDS and the views, the whole `signoff` run, and every own check |
| `make cts`, `make route`, `make eco`, `make final` | Back end from the placed database: tree and repair, global and detailed routing, the ECO on the extracted layout, fill and GDS (`flow/backend.mk`) |
| `make views`, `make handoff RUN=NAME` | Hand-off views, and the folder of views, GDS, netlist and placement report with its manifest (`flow/handoff.mk`) |
| `make placement-report`, `make check-handoff` | Slice register placement report (fails above 2 um); read-back of every hand-off view |
| `make check-clock`, `make check-scan` | Clock insertion and skew at SS, TT and FF in both modes; scan flush of the final netlist |
| `make clock-late` | Report of the latest `clk` sinks at SS and the buffers and clock gates ahead of each |
| `make check-fourstate`, `make check-fourstate-netlist`, `make check-fourstate-fail` | Four-state reset test in Icarus: no control output unknown after each reset, on the RTL and on the final netlist (with `scan_out` in shift mode); and its failure on an RTL copy without one reset |
| `make slice-fanout`, `make correlation` | Registers that fan out into more than one group of slices; estimated against extracted timing on a routed database |
| `make model` | The Murphi models of the ordering protocol and the counter cache (Rumur, about 5 minutes; not in CI) |

Outputs go to `build/` (make it a link to a folder outside the checkout). `runs/` records each run.

## Tools

- `signoff`, the project's sign-off command (required; the block counts as signed off only when a clean `make signoff` gives SIGNOFF PASS)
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
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them, with the cases of the first full pass |
| `doc/integration.rst` | Integration notes: views, pins, power, clocks, port budgets, resets, key change, AES engine, scan, read-back |
| `runs/index.rst` | Table of the runs and their records, and the history of the first full pass |

## Closed and open

Closed are the RTL at full size with the fixes of the review findings, the reference and protocol models, the
testbench with its coverage and mutants, and the back-end cases of the first full pass except FP-11. CI (FP-12)
passed in 12 min 49 s on the landing of `fef88c0`, against 44 minutes before, with its own lighter global
placement and its checks at once.
*Runs of level esf*, section *History of the first full pass*, tells how each closed. `signoff/pending` is
empty, because no check misses on run `clean-1`'s layout.

Open:

- Release 1.2 has not finished. By its own stage times it takes about 8 hours, more than a working session,
  so the same command resumes it after a stop: the rounds that ended are kept (run record `release-1.2`).
- Each ECO round's routing walks the whole block, whatever it changed, with a 42 GB peak (FP-11).
- The cause of the router's stops (DRT-0206, DRT-1231) is not found. They came on scan-enable pins of
  `u_refill.u_keystream` flops in run `clean-1`; the routing step drops the named nets and tries again with
  the other wires kept, and routes every net again only on a fourth try (design review RL-4), which moves
  hold and slew on nets that the round did not change.
- The ECO's setup sessions estimate the nets of a resized cell from its placement, which can read tens of ps
  off the next extraction (runs `eco-4`, `clean-1`). The estimate is not mended.
- A core reset alone from power-up lets the unreset APB half of the bridge start an access, which can set
  `irq`, so the four-state test leaves `irq` out there until the next core reset. *Balingen-ESF interface*,
  section Resets at the ports, gives the reset order.
- An OK completion does not survive a later failed write-back of its counter line (CR-1). The interface gives
  what software sees and the recovery.
- `apb_penable` is not read. The bridge starts an access in its setup phase and holds `apb_pready` low for at
  least four `pclk` cycles, so it serves a master that keeps to the APB protocol.
