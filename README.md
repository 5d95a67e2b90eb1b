# Balingen-ESF

Balingen-ESF is the encrypted spill FIFO of a confidential-compute inference accelerator.
One instance serves one LPDDR5X x16 channel.
It encrypts 2 KiB segments with AES-CTR on their way to DRAM, tags them with the GHASH tag of AES-GCM, and verifies and decrypts them on their way back.
The block `esf` is one flat ASAP7 block at 1.0667 GHz (937.5 ps at SS, 0.63 V, 100 C) with nine SRAM macros, built from Verilog RTL to GDS with OpenROAD-flow-scripts.

The block is not yet signed off.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | Specification: units, memories, clocks, resets, data format, budgets, floorplan, clock tree |
| `doc/interface.rst` | Ports, registers and everything seen at them |
| `doc/design_review.rst` | Findings of the design reviews, their fixes and the tests that cover them |

## Tools

- `signoff`, the project's sign-off command (required)
- OpenROAD-flow-scripts with Yosys and OpenROAD (`$FLOW_HOME`), and the ASAP7 kit
- Verilator and Icarus Verilog
- Rumur, for the protocol models
- Python 3 with KLayout

## Build and test

| Command | What it does |
|---|---|
| `make test` | Runs the testbench on the RTL |
| `make model` | Runs the protocol models |
| `make signoff` | Rebuilds every level from a clean checkout to GDS and runs `signoff` |

## Targets and results

| Target | Limit | Measured |
|---|---|---|
| Clock period, SS 0.63 V 100 C | 937.5 ps | not yet measured |
| Setup and hold slack, every mode and corner | 0 ps or more | not yet measured |
| Standard cells | about 48,000 | not yet measured |
| Starting utilization | 46% | not yet measured |
| Segment throughput at the MAC (`seg_cycles`) | 130 cycles or fewer | not yet measured |
| Verify latency (`verify_cycles`) | 8 cycles or fewer | not yet measured |
| Clock insertion delay | 350 ps or less | not yet measured |
| Clock skew | 80 ps or less | not yet measured |
| SLVT share of cells | 35% or less | not yet measured |
| Static IR drop per rail | 3% or less | not yet measured |
| Slice register displacement | 2 um or less | not yet measured |

## Closed and open

Closed:

- Design review findings DR-1 to DR-10, fixed in the specification
- Second review, six cases, fixed in the specification

Open:

- Every target in the table above
