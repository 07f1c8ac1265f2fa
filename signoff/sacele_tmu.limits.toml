# Sacele-TMU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.96
max_slew_ns = 0.09

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Port budgets by interface, functional mode
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# HRESETn of the AHB-Lite port: its rise is timed with the bus
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw = { fakeram7_2048x39 = 6.0, fakeram7_256x32 = 2.0 }

# Throughput, latency and outline
[[goal]]
figure = "bench_headers_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.29
max = 1.31

# Outline fixed at RTL freeze: 305.316 um wide by 396.900 um high,
# two slice heights, the channel, the strips and the margins at 1.3:1
[[goal]]
figure = "die_area_um2"
min = 120940
max = 121420
