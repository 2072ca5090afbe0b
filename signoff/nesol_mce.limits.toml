# Nesol-MCE sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in the functional mode
[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 2.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 10.0

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
load_ff = 5.0

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the bench
[[goal]]
figure = "bench_payload_in_bytes_per_cycle"
min = 25.0

[[goal]]
figure = "bench_payload_out_bytes_per_cycle"
min = 25.0

[[goal]]
figure = "bench_close_to_egress_cycles"
max = 16

# Outline fixed at RTL freeze: die 237.168 x 162.000 um, the core sized for
# 52% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 38421.0
max = 38421.5
