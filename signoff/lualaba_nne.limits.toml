kind = "block"
kit = "asap7"
cells = 20000                  # twice the 10,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the top's share of 3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# AXI4-Lite clock, clk divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# samples from timing recovery, west edge
[[timing.port]]
name = "s_axis_smp_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# decisions to the FEC gearbox, east edge
[[timing.port]]
name = "m_axis_dec_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# AXI4-Lite, on cfg_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# throughput at line rate
[[goal]]
figure = "bench_symbols_per_valid_cycle"
min = 32

# input beat to decision, every decision
[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline at RTL freeze: eight tiles at 58% routed utilization in a row over the SRAM strip,
# about 472.6 x 231.7 um
[[goal]]
figure = "die_area_um2"
max = 110000
