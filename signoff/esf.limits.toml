# Balingen-ESF, one instance: the specification's limits for level esf (flat block).
# Port prefixes: m_axi_ (south), spill_ and refill_ (north), aes_ (east), apb_ and irq (west), scan_ (west).
# Clocks: clk (core, southwest corner), pclk (APB). Modes: func, shift.
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 standard cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[power.macro_mw]                   # assumed macro power for the drop analysis
fakeram_256x128 = 6.0
fakeram7_256x34 = 2.0
fakeram7_128x64 = 2.0

[routing]
top_layer = "M7"                   # signal routing on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# Clocks. The first entry that matches binds, so each names its mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375                 # 1.0667 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.028]    # hold, setup

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                   # APB, 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.028]

# Port budgets: external delay against the clock's mean arrival at the registers.
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["aes_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["spill_*", "refill_*"]
modes = ["func"]
input_ns = [0.0, 0.470]            # a distant compute cluster
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.375]            # no functional data; held to the tightest functional budget
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "pclk", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput at the MAC with counter hits, both directions (FIGURE seg_cycles in the workload run).
[[goal]]
figure = "bench_seg_cycles"
max = 130

# Verify latency without contention: last ciphertext block or tag accepted at the AXI read port
# to the release-or-replay decision (FIGURE verify_cycles in the workload run).
[[goal]]
figure = "bench_verify_cycles"
max = 8

# Outline at RTL freeze: the die of the block at 46% starting utilisation, 302.8 x 205.7 um.
[[goal]]
figure = "die_area_um2"
max = 62300
