# Balingen-ESF

Balingen-ESF is the encrypted spill FIFO of a confidential-compute inference accelerator.
It encrypts 2 KiB activation and KV-cache segments with AES-CTR on their way to DRAM, tags them with the GHASH
tag of AES-GCM, and verifies and decrypts them on their way back. The chip carries eight instances, one per
LPDDR5X x16 channel.
The block `esf` is one flat ASAP7 block at 1.0667 GHz (937.5 ps at SS, 0.63 V, 100 C) with nine SRAM macros.
The RTL is frozen at commit `87fe322`, and the outline with it: die 302.778 x 205.740 um, core 289.818 x 192.780 um.

![Final layout of run eco-5](runs/eco-5/6_final.png)

Final layout of run `eco-5` (`make final-image`): SRAM macros in grey, the 128-slice register stack in red,
flops in blue, clock gates in green, other cells in light grey, pins in orange.

## Targets and results

Release 1.1 (commit `eb35b63`) holds the final layout of run `eco-5`, which passes the whole `signoff` run and
every own check (run records `eco-5` and `release-1.1`). It was built across several commits and build-folder
states, though: run `route-3`'s routed database, four ECO rounds with the scripts of four commits (one through
`ECO_RESUME` from a trial's database), and sign-off runs in clean clones that reused that build folder. No clean
`make signoff` from an empty build folder has passed yet, so the block is not yet signed off.

The first build from an empty build folder (run `clean-1`, started at `d35d015`) has the operand trees, the
global router's new margin and layer adjustments, the router on 14 threads and the ECO's judge step. It took
2 h 37 min to the end of detailed routing (2 h 52 min for that step alone in run `route-3`, 1 h 23 min here),
and its routed layout read -14.0 ps of setup at SS against -45.1 ps in run `route-3`. The ECO's routing with
the other wires kept stopped with DRT-1231 on unchanged flops next to the ECO's new cells, also after a full
pin access; routing every net again from its guides routed the first round with no violation in 1 h 18 min
(`efd8dd6`). That layout missed hold by 2.2 ps at FF in shift mode and had 24 slew violations at SS, so the
second round runs, and rounds of 1,000 changed nets or fewer keep the other wires again (`2be12de`). The
second round's `repair_design` left 14 of the 24 slew violations, all on the loads of one net, `net54840`; the
repair step now buffers such loads at their centre (`1e34afb`, 0 violations left on that round's input, not
yet run in a build). The build has no verdict yet (run record `clean-1`).

Figures of the frozen RTL come from run `route-3` and the bench of `87fe322`. The sign-off figures come from the
record run of `eco-5`'s layout (`runs/signoff.csv`), and the own checks from the same `make signoff`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Segment throughput at the MAC (mixed, spill-only, refill-only), verify latency | 130 cycles, 8 cycles | 130, 130 and 130 cycles, 8 cycles | bench `test=workload`, `87fe322` |
| Testbench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, `87fe322` |
| Coverage (lines, branches), mutants caught (all, control) | 90%, 26 of 30 and 14 of 20 | 99.8% and 99.1%, 30 of 30 and 20 of 20 | `signoff run --only ...,coverage,mutants`, `87fe322` |
| Four-state reset test | no control output unknown | pass in all three sequences on the RTL and all four on the final netlist | `make check-fourstate`, `87fe322`; `eco-5` |
| Standard cells | about 48,000 planned, 96,000 ceiling | 110,327 at synthesis; 120,706 (18,272.7 um2) in the final netlist | `route-3`; `eco-5`, `1bb0b37` |
| Starting utilization, die area, aspect ratio, pin edges and clock pin | 46%, 62,300 um2 or less, about 1.5:1, per interface | 46.37%, 62,293.5 um2, 1.503, pass | `route-3`, `make check-floorplan` |
| Scan | 16 chains, every flop | 16 chains, 18,949 flops, 6 lockup latches | `route-3`, `make check-place` |
| SLVT share of cells | 35% or less | 4.3% after placement, 7.3% at global route, 7.6% in the final netlist | `eco-5`'s `make signoff`; `route-3`; `eco-5` |
| Slice register displacement after the last repair | 2 um or less | 0.000 um (2,488 registers) | `route-3` |
| Setup slack at SS after placement and after global routing | -47 ps or better | -0.8 ps and +14.5 ps (hold -20.3 ps at FF, left to the ECO) | `route-3` |
| Global-route overflow, detailed routing | none, no violation | none (25.66% of resources), 0 violations with every net routed (2 h 52 min, peak 40.4 GB on 8 threads) | `route-3` |
| Clock insertion delay and skew (own check) | 350 ps, 80 ps | 342.6 and 71.4 ps at SS, 278.6 and 65.5 ps at TT, 245.6 and 63.2 ps at FF (347.3 and 83.5 ps at SS before the ECO) | `eco-5`, `make check-clock`; `route-3` |
| Setup slack, routed and extracted | 0 ps or more | +14.8 ps at SS, +138.5 ps at TT, +194.9 ps at FF (-45.1 ps at SS before the ECO) | `eco-5`, `1bb0b37`; `route-3` |
| Hold slack, routed and extracted | 0 ps or more | +2.2 ps at FF in both modes (a scan link into `u_mac.u_gfmul.pipelined.partial_low_upper_q[47]/SI`), +12.5 ps at TT, +24.3 ps at SS | `eco-5`, `1bb0b37` |
| Slew, capacitance, port buffers | Liberty's limits | no pin over at any corner (worst slew 291.6 ps at SS, worst load 22.25 of 23.04 fF at FF), every port buffered | `eco-5`, `1bb0b37` |
| Clock-pin slew at TT, port registers near the mean arrival | 60 ps, 46.9 ps | 51.5 ps, 24.5 ps at SS and 26.5 ps at FF | `eco-5`, `1bb0b37` |
| Scan flush of the final netlist | no bit wrong | pass, 1,183 to 1,185 flops a chain | `eco-5`, `make check-scan` |
| Static IR drop per rail | 3% or less | VDD 1.47%, VSS 1.39% | `eco-5`, `1bb0b37` |
| Power at the workload (TT, func) | none set | 121.2 mW, 69.5 mW of it in the SRAM macros | `eco-5`, `1bb0b37` |
| DRC, LVS, routing check | clean | pass (DRC on signoff's sample of 131 of 651 windows, 0 of 122,054 nets open in LVS, 0 opens of 122,052 signal nets in routing, 0 shorts, 0 router violations) | `eco-5`, `1bb0b37` |
| RTL against the final netlist (`rtl`) | every register matches | every compare point matches (309 of 19,177 registers by 64 random runs, not a full proof) | `eco-5`, `1bb0b37` |
| Hand-off views read back | every view, models within 10 ps of the flat block | every view, every port group within 4.6 ps at SS and FF | `eco-5`, `make check-handoff` |

The planned 48,000 cells are corrected by the count, because only `DIGIT_W` = 128 keeps the 130-cycle throughput
(design review DR-10). At 64 the synthesis of RTL `570a062` gives 90,893 cells (90,253 in run `place-1`).

## Build and test

| Command | What it does |
|---|---|
| `make test` | Model tests, the bench with coverage and mutants, the four-state reset test, synthesis and the floorplan, a global placement without the timing and routability modes in CI's own folder (`build/flow/ci`), scan stitching and legalisation, with the own checks, their bad inputs and the early sign-off run at once (what CI runs) |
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
passed in 15 min 49 s in a clean clone of `03cfbfe` with an empty HOME, against 44 minutes before, with its own
lighter global placement and its checks at once.
*Runs of level esf*, section *History of the first full pass*, tells how each closed. `signoff/pending` is
empty, because no check misses on release 1.1's layout.

Open:

- No clean `make signoff` has ended yet. Run `clean-1` is the first, and its record run must give
  `runs/signoff.csv` this layout's figures (the ECO's routed wire length, 1,251,880 um, lies 2.6% above
  run `eco-5`'s) before a release run from an empty build folder can pass the record check. By its stage
  times a whole clean build takes about 6 hours with one ECO round, and about 7 h 30 min with two.
- Each ECO round's routing walks the whole block, whatever it changed, with a 42 GB peak (FP-11).
- The causes of the router's stops (DRT-0206, DRT-1231, again in run `clean-1`) and of the nets of unchanged
  cells that it dropped are not found. The ECO's routing step works around them, for a large round by routing
  every net again (design review RL-4), which moves hold and slew on nets that the round did not change.
- The ECO's `repair_design` left slew violations on 14 loads of one net, `net54840` (a BUFx16f driving 15
  loads spread over 64 x 72 um, the nearest 19 um away in x), at up to 330.3 ps against 320 ps, after the
  routing of every net in run `clean-1`. Why it leaves them is not examined; the repair step's own load
  buffer clears them in a trial of that step, not yet in a build.
- Hold at FF is met by +2.2 ps on a scan link. The ECO's hold steps leave 6 ps at FF, and routing of the
  round's changes took at least 3.8 ps of it (run `eco-5`).
- The ECO's setup sessions estimate the nets of a resized cell from its placement, which can read tens of ps
  off the next extraction (runs `eco-4`, `clean-1`). The estimate is not mended.
- On the netlist a core reset alone from power-up lets the unreset APB half of the bridge start an access that
  can set `ERR_STATUS.CMD` and `irq`. The four-state test leaves `irq` out there until the next core reset, and
  at power-up `apb_presetn` must be asserted with or before `rst_n`.
- An OK completion does not survive a later failed write-back of its counter line (CR-1). The interface gives
  what software sees and the recovery.
- `apb_penable` is not read. The bridge starts an access in its setup phase and holds `apb_pready` low for at
  least four `pclk` cycles, so it serves a master that keeps to the APB protocol.
