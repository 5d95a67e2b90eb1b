# Balingen-ESF

Balingen-ESF is the encrypted spill FIFO of a confidential-compute inference accelerator.
It encrypts 2 KiB activation and KV-cache segments with AES-CTR on their way to DRAM, tags them with the
GHASH tag of AES-GCM, and verifies and decrypts them on their way back.
The chip carries eight instances, one per LPDDR5X x16 channel.
The block `esf` is one flat ASAP7 block at 1.0667 GHz (937.5 ps at SS, 0.63 V, 100 C) with nine SRAM macros.

The RTL is frozen at commit `87fe322` (RTL freeze), and the outline with it: die 302.778 x 205.740 um
(62,293.5 um2), core 289.818 x 192.780 um.

The block is signed off at level `esf` in both modes. `make -j3 signoff SIGNOFF_ARGS=--record` in a clean
clone of commit `1bb0b37`, with the build folder of the earlier runs (it rebuilt the final layout, the views
and every check; the back end up to the ECO was up to date), gave SIGNOFF PASS (27 checks passed; lock,
frozen, antenna, rebuilt, levels, faults and record not applicable), and every own check passed (run record
`eco-5`). Its layout is run `eco-5`'s: the
routed layout of run `route-3` (frozen RTL, placement, tap tree, global and detailed routing) after four ECO
rounds (runs `eco-3`, `eco-4` and `eco-5`). Setup is met at every corner (+14.8 ps at SS), hold at every corner
in both modes (+2.2 ps at FF), no pin is over the slew or capacitance limit, and `make check-clock` reads the
latest `clk` sink at 342.6 ps at SS with 71.4 ps of skew. `signoff/pending` is empty.

Release 1.1 is commit `eb35b63`, this layout with the integration notes on its figures. Its release run,
`make -j3 signoff SIGNOFF_ARGS=--release` in a clean clone of `eb35b63`, gave SIGNOFF PASS (28 checks passed,
the record check among them), with every own check passing (run record `release-1.1`).
Release 1.0 (commit `1046109`, run `eco-3`'s layout) was not signed off: its release run gave SIGNOFF FAIL on
setup (-45.0 ps at SS) and slew (3 pins at SS), both pending then, and its clock insertion read 350.0 ps
against the own check's 350 ps (run record `release-1.0`).

![Final layout of run eco-5](runs/eco-5/6_final.png)

Final layout of run `eco-5` (RTL freeze `87fe322`, `make final-image`): SRAM macros in grey, the 128-slice
register stack in red, flops in blue, clock gates in green, other cells in light grey, pins in orange.

## Targets and results

Figures of the frozen RTL come from run `route-3` and the function checks of `87fe322`. The sign-off figures are
those of run `eco-5`'s final layout, from the whole `signoff` run with `--record` in a clean clone of `1bb0b37`
(SIGNOFF PASS), which `runs/signoff.csv` carries; the own checks come from the same `make signoff`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Segment throughput at the MAC, mixed (`seg_cycles`) | 130 cycles or fewer | 130 | bench `test=workload`, `87fe322` |
| Spill-only and refill-only throughput | 130 cycles or fewer | 130 and 130 | bench `test=workload`, `87fe322` |
| Verify latency (`verify_cycles`) | 8 cycles or fewer | 8 | bench `test=workload`, `87fe322` |
| Testbench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, `87fe322` |
| Coverage, lines and branches | 90% | 99.8% and 99.1% | `signoff run --only ...,coverage`, `87fe322` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run --only ...,mutants`, `87fe322` |
| Four-state reset test, RTL | no control output unknown | pass in all three reset sequences | `make check-fourstate`, `87fe322` |
| Standard cells at synthesis | about 48,000 planned, 96,000 ceiling | 110,327 | `route-3` |
| Starting utilization | 46% | 46.37% | `route-3`, `make check-floorplan` |
| Die area (outline at the RTL freeze) | 62,300 um2 or less | 62,293.5 um2 | `route-3` |
| Aspect ratio | about 1.5:1 | 1.503 | `route-3` |
| Pin edges, clock pin at the southwest corner | per interface | pass | `route-3`, `make check-floorplan` |
| Scan | 16 chains, every flop | 16 chains, 18,949 flops, 6 lockup latches | `route-3`, `make check-place` |
| SLVT share of cells | 35% or less | 4.3% (4,827 of 111,665) after placement, `make check-place`; 7.3% (8,655 of 119,307) at global route; 7.6% (9,223 of 120,706) in the final netlist | `eco-5`'s `make signoff`; `route-3`; `eco-5` |
| Slice register displacement after the last repair | 2 um or less | 0.000 um (2,488 registers) | `route-3`, global route |
| Setup slack at SS after placement | -47 ps or better (5% of the period) | -0.8 ps | `route-3` |
| Setup slack at SS after global routing | -47 ps or better | +14.5 ps after repair (hold -20.3 ps at FF, left to the ECO) | `route-3` |
| Detailed routing | no violation | 0 violations, every net routed; 2 h 52 min, peak 40.4 GB (8 threads) | `route-3` |
| Setup slack at SS on the routed layout, flow extraction | 0 ps or more | -45.1 ps without the ECO; -45.0 ps after the ECO (+4.1 ps before it routed again; one wire buffer's net extracted at 30.4 fF against 19.3 fF estimated) | `route-3`; `eco-3`, `make eco` at `64bc44f` and `5399248` |
| Global-route overflow | none | none (25.66% of resources) | `route-3` |
| Clock insertion delay, skew at SS (own check) | 350 ps, 80 ps | 342.6 ps and 71.4 ps; TT 278.6 ps and 65.5 ps, FF 245.6 ps and 63.2 ps; all pass (350.0 ps on the release 1.0 layout, 347.3 ps and 83.5 ps without the ECO) | `eco-5`, `make check-clock`; `eco-3`; `route-3` |
| Setup slack, routed (signoff, extracted) | 0 ps or more | +14.8 ps at SS, func (into `u_ctrcache.u_ctr_data0.u_mem/wd_in[100]`); +138.5 ps at TT, +194.9 ps at FF | `eco-5`, `1bb0b37` |
| Hold slack, routed (signoff, extracted) | 0 ps or more | +2.2 ps at FF in both modes (a scan link into `u_mac.u_gfmul.pipelined.partial_low_upper_q[47]/SI`), +12.5 ps at TT, +24.3 ps at SS | `eco-5`, `1bb0b37` |
| Slew, capacitance, port buffers | Liberty's limits | no pin over at any corner (worst slew 291.6 ps at SS, worst load 22.25 fF of 23.04 fF at FF); every port buffered | `eco-5`, `1bb0b37` |
| Clock-pin slew at TT; port registers near the mean arrival | 60 ps; 46.9 ps (5% of the period) | 51.5 ps; 24.5 ps at SS, 26.5 ps at FF | `eco-5`, `1bb0b37` |
| Scan flush, 16 chains, final netlist | no bit wrong | pass, 1,183 to 1,185 flops a chain | `eco-5`, `make check-scan` in `make signoff` |
| Static IR drop per rail | 3% or less | VDD 1.47%, VSS 1.39% | `eco-5`, `1bb0b37` |
| Power at the workload (TT, func) | none set | 121.2 mW, 69.5 mW of it in the SRAM macros | `eco-5`, `1bb0b37` |
| DRC, LVS | clean | pass (DRC: 258 rules on signoff's sample of 131 of 651 windows; LVS: 0 of 122,054 nets open) | `eco-5`, `1bb0b37` |
| Routing check | clean | 0 opens of 122,052 signal nets, 0 shorts, 0 router violations | `eco-5`, `1bb0b37` |
| RTL against the final netlist (`rtl`) | every register matches | every compare point matches (309 of 19,177 registers by 64 random runs of 20,000 cycles, not a full proof) | `eco-5`, `1bb0b37` |
| Four-state reset test, final netlist | no control output unknown | pass in all four sequences | `eco-5`, `make check-fourstate-netlist` in `make signoff` |
| Hand-off views read back | every view; models within 10 ps of the flat block | every view reads back; every port group within 4.6 ps at SS and FF | `eco-5`, `make check-handoff` in `make signoff` |
| Cells, cell area in the final netlist | none set | 120,706 cells, 18,272.7 um2 | `eco-5`, `1bb0b37` |

Runs `eco-3` and `eco-4`, whose layouts missed setup and slew (`eco-3`) or hold and the clock insertion
(`eco-4`), keep their figures in their run records.

The planned 48,000 cells are corrected by the count: only `DIGIT_W` = 128 keeps the 130-cycle throughput
(design review DR-10). At `DIGIT_W` = 64 the synthesis of RTL `570a062` gives 90,893 cells (`make synth DIGIT_W=64`;
90,253 at the first synthesis, run `place-1`).

## Build and test

| Command | What it does |
|---|---|
| `make test` | Model tests, the bench with coverage and mutants, the four-state reset test, synthesis through global placement and scan stitching (legalised) with the own checks and the early sign-off run, and the own checks on their bad inputs (what CI runs) |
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
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them, with the cases of the first full pass |
| `doc/integration.rst` | Integration notes: views, pins, power, clocks, port budgets, resets, key change, AES engine, scan, read-back |
| `runs/index.rst` | Table of the runs and their records |

## Closed and open

Closed:

- RTL at full size and frozen (`87fe322`), with the fixes of design review findings DR-1 to DR-10, the six
  cases of the second review, the completion review CR-1 to CR-4 and the RTL cases of the first full pass:
  register copies of the selects along the slice stack (FP-1), a spill's completion after its counter
  commit (FP-2), no input port into a clock-gate enable (FP-3), and known control outputs after reset
- Reference model, bench vectors, protocol models (run again after the completion change)
- Testbench: twelve runs, throughput 130 cycles mixed, spill-only and refill-only, verify 8 cycles; the two
  earlier mutant survivors are caught
- Four-state reset test on the RTL; placement report; hand-off folder with its manifest and the read-back of
  every view; integration notes
- Constraints by mode; the flow through global routing of the frozen RTL with setup met at SS (run `route-3`)
- Back-end cases of the first full pass, judged at global route: scan chains stitched by leaf (hold buffers
  19,803 to 2,726, run `tree-3`), `pclk` balanced to `clk` for shift mode, scan ports buffered, `scan_en`
  built as a tree by region, the estimates fitted to the extraction (run record `correlation`), the cause of
  the failing `rtl` check (run record `rtl-check`)
- CI stops after global placement and scan stitching: 43 minutes in a clean clone (commit `21b5f2f`); synthesis
  runs its two ORFS targets one after the other, since under `make test`'s `-j 3` they had run side by side and
  failed; `.ci/run` then passed in a clean clone with an empty HOME at `eee132b` (58 minutes beside a whole
  `signoff` run)
- On the routed layout of the frozen RTL (run `route-3`, whole `signoff` run): the `rtl` check matches every
  register (FP-10), every port has its buffer (FP-7), shift mode meets hold at SS (FP-6), DRC and LVS pass;
  scan flush, four-state test of the netlist and placement report (0.000 um) pass
- Release 1.0 (`1046109`, the final layout of run `eco-3`): its release run from a clean clone, SIGNOFF FAIL
  on the two pending items (run record `release-1.0`); integration notes now with the figures of run `eco-5`
- Release 1.1 (`eb35b63`, the final layout of run `eco-5`): its release run from a clean clone, SIGNOFF PASS
  (run record `release-1.1`); `.ci/run` passed in a clean clone with an empty HOME at `1bb0b37` (45 minutes,
  beside that release run)
- Sign-off of run `eco-5`'s layout: SIGNOFF PASS in the whole `signoff` run of `1bb0b37` and every own check
  passing. The second ECO round's skew step met setup and its repair step slew (FP-4, FP-8; run `eco-4`), the
  third round mended the last hold misses at FF (FP-5), and the fourth round's trim step took the latest
  `clk` sink from 350.6 ps to 342.6 ps at SS (FP-9): it takes out setup delay buffers that later sizing made
  needless, sizes those of one clock gate together, and hangs a clock gate on a nearer leaf of its branch
- Hand-off models with the derates and an early model per corner: within 10 ps of the flat block at every
  input and at three of five output groups (run `route-3`)

Open (none of these is a sign-off item; `signoff/pending` is empty):

- The ECO's routing (runs `eco-2` and `eco-3`): run `eco-2`'s final layout had 138 open nets (113 without a
  wire: 91 that the incremental global route gave no guides, 22 of unchanged cells that the router dropped
  without a message; 25 partly connected). The routing step now gives unguided nets a box guide, an opens
  step lists the nets without a wire or partly annotated after routing (138 on `eco-2`'s layout, none on
  `route-3`'s), and a mend step routes them again. Run `eco-3`'s first routing try stopped with DRT-1231 on an
  unchanged flop's SE pin after 1 h 30 min; the rounds script now takes the nets of such pins from the
  router's log and routes again with their wires dropped, and the resumed try routed with no violation and
  no open net. The causes of DRT-0206, DRT-1231 and the dropped nets on unchanged cells are not found.
- Rounds 1 to 3 of the signed-off layout were made by the ECO scripts of their time (runs `eco-3` to `eco-5`);
  a clean build runs all four rounds with the scripts of `4912588`, whose 6 ps FF hold margin then applies in
  every round and whose later trim rules from round 2 on. That build was not made, so its result is not known.
- Hold at FF is met by +2.2 ps on a scan link: the ECO's hold steps leave 6 ps at FF, and routing of the
  round's changes took at least 3.8 ps there (run `eco-5`).
- The ECO's setup sessions estimate the nets of each cell that they resize from its placement, which reads
  up to 42 ps better than the next session's extraction (run `eco-4`'s trials). The later rounds' skew step,
  which delays the clock of registers that sizing cannot reach (among them
  `u_spill.u_keystream.read_pointer[4]`), works around this; the estimate itself is not mended.
- Detailed routing peaked at 41.3 GB over 2 h 52 min on 8 threads in run `route-3`, and each ECO round's
  routing walks the whole block again, whatever it changed: about 1 h and a 42 GB peak for 25 nets as for
  3,613 (runs `eco-3` to `eco-5`). A clean `make signoff` runs four rounds, and so takes well over the five
  hours that the first full pass's review asked for (FP-11); it was not timed in one run.
- Four-state reset test: on the netlist, a core reset alone from power-up leaves the unreset APB half of the
  bridge free to send an access that it may hold, which can set `ERR_STATUS.CMD` and so `irq`. The RTL run does
  not show this, because an unknown `if` condition takes the `else` branch there. The test leaves `irq` out in
  that sequence until the next core reset; at power-up `apb_presetn` must be asserted with or before `rst_n`.
- An OK completion does not survive a later failed write-back of its counter line (completion review CR-1):
  the interface gives what software sees and the recovery.
- `apb_penable` is not read: the bridge starts an access in its setup phase and holds `apb_pready` low for
  at least four `pclk` cycles, so it serves a master that keeps to the APB protocol.
- CI takes about 45 minutes, over the 20-minute aim: synthesis and global placement of 110,000 cells take
  most of it.
