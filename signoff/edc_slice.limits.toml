kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.412
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 24.824
uncertainty_ns = [0.05, 0.37]

# test clocks
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# line span and squelch
[[timing.port]]
name = "span_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "squelch"
modes = ["func"]
input_ns = [0.0, 5.6]

# DAC serializer
[[timing.port]]
name = "dac_code"
modes = ["func"]
output_ns = [0.0, 6.2]

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[power]
# power and static IR drop at the targets' corner (ss, 1.60 V, 100 C)
corner = "ss_100C_1v60"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 8

# outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 2950000
max = 2953000
