# Link retimer datapath, 10 Gb/s grade: the specification's limits with
# core_clk and tx_clk at 156.25 MHz
kind = "block"
kit = "ihp-sg13g2"

# Planned size, held as a ceiling at twice the estimate of 31,000 cells
cells = 62000

[limits]
# 2% of the supply at 1.25 times the workload's power is 1.6% at the workload's power,
# because static drop scales linearly with current. The workload runs at 156.25 MHz.
ir_drop_pct = 1.6

# Power, and the static drop at that power, under sustained traffic: from the
# first data word of the workload on tx_data to its last on rx_data, every
# codeword at the correction limit, in fec mode at the typical corner
[power]
mode = "fec"
corner = "typ_1p20V_25C"
workload = "+test=workload +cases=tests/cases"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[routing]
# Signals on Metal1 to TopMetal1; TopMetal2 carries power only
top_layer = "TopMetal1"

# Clocks, first match binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# 10 Gb/s forward link: 64-bit words at 156.25 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = ["core_clk", "tx_clk"]
modes = ["fec", "bypass", "mbist"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

[[timing.clock]]
name = "bc_clk"
modes = ["fec", "bypass", "mbist"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]

[[timing.clock]]
name = "tck"
modes = ["fec", "bypass", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Forward receive from the upstream PHY, on core_clk; the PHY's figure in ns
[[timing.port]]
name = ["rx_*"]
modes = ["fec", "bypass", "mbist"]
input_ns = [0.0, 2.9]

# Forward transmit to the downstream PHY, on tx_clk; the PHY's figure in ns
[[timing.port]]
name = ["tx_*"]
modes = ["fec", "bypass", "mbist"]
output_ns = [0.0, 3.3]

# Back-channel and register port, on bc_clk
[[timing.port]]
name = ["bc_*", "reg_*"]
modes = ["fec", "bypass", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# Every port during scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Test, JTAG and power-switch ports in the other modes, and drivers and loads everywhere
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained line rate: 8 bytes per core cycle, 10 Gb/s at 156.25 MHz
[[goal]]
figure = "bench_bytes_per_cycle"
min = 8.0

# Forward latency in core cycles, at most 240 and equal in both functional modes
[[goal]]
figure = "bench_fec_latency_cycles"
max = 240

[[goal]]
figure = "bench_bypass_latency_cycles"
max = 240

[[goal]]
figure = "latency_mode_difference"
value = "bench_fec_latency_cycles - bench_bypass_latency_cycles"
min = 0
max = 0

# The outline of the chip's next revision: at most 3,300,000 um2 of die at 1.6:1,
# with the standard cells and SRAMs filling 47% of its core
[[goal]]
figure = "die_area_um2"
max = 3300000

# The sustained window holds at least 2,800 core cycles at 6.4 ns (156.25 MHz)
[[goal]]
figure = "workload_ns"
min = 17920
