# Balingen-ESF

Balingen-ESF is the encrypted spill FIFO of a confidential-compute inference accelerator.
It encrypts 2 KiB activation and KV-cache segments with AES-CTR on their way to DRAM, tags them with the GHASH
tag of AES-GCM, and verifies and decrypts them on their way back. The chip carries eight instances, one per
LPDDR5X x16 channel.
The block `esf` is one flat ASAP7 block at 1.0667 GHz (937.5 ps at SS, 0.63 V, 100 C) with nine SRAM macros.
The RTL is frozen at commit `87fe322`, and the outline with it: die 302.778 x 205.740 um, core 289.818 x 192.780 um.

![Final layout of run clean-3](runs/clean-3/6_final.png)

Final layout of run `clean-3` (`make final-image`): SRAM macros in grey, the 128-slice register stack in red,
flops in blue, clock gates in green, other cells in light grey, pins in orange.

## Targets and results

The block is signed off by run `clean-3`: one `make -j3 signoff SIGNOFF_ARGS=--record` from an empty build
folder in a clean clone of `f9713dc`, with the locked limits beside it, brought forward to `bcd0c39` when
the ECO began (the ECO's slew steps and the judge's slew margin, which change no earlier stage), and its
final layout gives SIGNOFF PASS at level `esf` (28 passed, `lock` passed) with every own check passed (run
record `clean-3`). Its figures and layout picture equal run `clean-2`'s. Release 1.1 (`eb35b63`) holds run `eco-5`'s
layout, built across several commits and build-folder states. No release has been made from a clean build.

Figures of the frozen RTL come from run `route-3` and the bench of `87fe322`. The sign-off figures come from
the record run of `clean-2` (`runs/signoff.csv`) and its own checks, except where a row names another run;
run `clean-3` wrote the same `runs/signoff.csv` and the same own-check figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Segment throughput at the MAC (mixed, spill-only, refill-only), verify latency | 130 cycles, 8 cycles | 130, 130 and 130 cycles, 8 cycles | bench `test=workload`, `87fe322` |
| Testbench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, `87fe322` |
| Coverage (lines, branches), mutants caught (all, control) | 90%, 26 of 30 and 14 of 20 | 99.8% and 99.1%, 30 of 30 and 20 of 20 | `signoff run --only ...,coverage,mutants`, `87fe322` |
| Four-state reset test | no control output unknown | pass in all three sequences on the RTL and on the final netlist | `make check-fourstate`, `87fe322`; `clean-2` |
| Standard cells | about 48,000 planned, 96,000 ceiling | 110,327 at synthesis; 122,857 (18,730.6 um2) in the final layout | `route-3`, `clean-2` |
| Starting utilization, die area, aspect ratio, pin edges and clock pin | 46%, 62,300 um2 or less, about 1.5:1, per interface | 46.37%, 62,293.5 um2, 1.503, pass | `route-3`, `make check-floorplan` |
| Scan | 16 chains, every flop | 16 chains, 18,949 flops, 6 lockup latches | `clean-2`, `make check-place` |
| SLVT share of cells | 35% or less | 7.1% in the final layout (8,713 of 122,857 cells), 4.1% after placement | `clean-2`, `make check-final`, `make check-place` |
| Slice register displacement after the last repair | 2 um or less | 0.000 um (2,488 registers) | `clean-2`, `make placement-report` |
| Setup slack at SS after placement and after global routing | -47 ps or better | -0.8 ps and +18.4 ps (hold -6.4 ps at FF, left to the ECO) | `clean-2` |
| Global-route overflow, detailed routing | none, no violation | none (27.88% of resources), 0 violations with every net routed (40 min 46 s, peak 41.6 GB on 14 threads) | `clean-2` |
| Clock insertion delay and skew (own check) | 350 ps, 80 ps | 344.0 and 71.7 ps at SS, 281.4 and 67.6 ps at TT, 249.7 and 66.7 ps at FF (347.9 and 84.2 ps at SS before the ECO) | `clean-2`, `make check-clock` |
| Setup slack, routed and extracted | 0 ps or more | +10.0 ps at SS, +135.8 ps at TT, +191.3 ps at FF (-14.0 ps at SS before the ECO) | `clean-2` |
| Hold slack, routed and extracted | 0 ps or more | +5.5 ps at FF in both modes (`u_spill.stage_data_q[51]` to `u_spill.u_spill_stg1`), +13.5 ps at TT, +23.0 ps at SS | `clean-2` |
| Slew, capacitance, port buffers | Liberty's limits | no pin over at any corner (worst slew 296.4 ps at SS, 278.1 ps at TT, 275.4 ps at FF; worst load 21.68 of 23.04 fF at FF), every port buffered | `clean-3`; load `clean-2` |
| Clock-pin slew at TT, port registers near the mean arrival | 60 ps, 46.9 ps | 42.3 ps, 30.6 ps at SS and 30.4 ps at FF | `clean-2` |
| Scan flush of the final netlist | no bit wrong | pass | `clean-2`, `make check-scan` |
| `scan_en` in shift mode, to every SE pin (own check) | within the shift cycle, after the 4.0 ns port budget | 21,595 SE pins: setup +5,272.5 ps at SS, hold +57.0 ps at FF | `clean-2`, `make check-scan-enable` |
| Static IR drop per rail | 3% or less | VDD 1.47%, VSS 1.39% | `clean-2` |
| Power at the workload (TT, func) | none set | 123.7 mW, 69.5 mW of it in the SRAM macros | `clean-2` |
| DRC, LVS, routing check | clean | pass (DRC on signoff's sample of 131 of 651 windows, 0 of 124,202 nets open in LVS, 0 opens of 124,200 signal nets in routing, 0 shorts, 0 router violations; 1,248,728 um of wire) | `clean-2` |
| RTL against the final netlist (`rtl`) | every register matches | every compare point matches (309 of 58,746 points by random cycles, not a full proof) | `clean-2` |
| Hand-off views read back | every view, models within 10 ps of the flat block | every view, every port group within the 10 ps tolerance at SS and FF | `clean-2`, `make check-handoff` |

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
| `make check-final`, `make check-scan-enable` | SLVT share of the final layout (fails above 35%); `scan_en` free in shift mode to every SE pin on the final extraction at SS and FF (`-fail` targets: each on its bad layout) |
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
placement and its checks at once; `.ci/run` in a clean clone of `930c21d` with an empty HOME took 7 min 37 s
on the faster machine of run `clean-2`.
*Runs of level esf*, section *History of the first full pass*, tells how each closed. `signoff/pending` is
empty, because no check misses on run `clean-3`'s layout.

Open:

- `make signoff` of `f9713dc` failed on two other machines at `electrical`: four loads of `net54840` at
  321.2 ps of slew at FF against 320 ps. Since `bcd0c39` the ECO buffers loads within 10% of the limit at
  SS and FF and judges slew at 310.4 ps (design review RL-7). Here the first ECO round leaves those loads
  over 320 ps at SS, so runs `clean-2` and `clean-3` buffered them anyway; the runs on the other machines were
  not repeated here, and how their first round differed is not known.
- No release has been made from a clean build. Release 1.2's run from an empty build folder was lost with
  its build folder before it ended (run record `release-1.2`). Run `clean-2` ran with `--record`.
- Each ECO round's routing walks the whole block, whatever it changed, with a 42 GB peak (FP-11).
- The cause of the router's stops (DRT-0206, DRT-1231) is not found. They came on scan-enable pins of
  `u_refill.u_keystream` flops in runs `clean-1` and `clean-2`; the routing step drops the named nets and
  tries again with the other wires kept, and routes every net again only on a fourth try (design review RL-4), which moves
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
