kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.5

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["req*", "ack*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_decisions_per_ns"
min = 2.1

[[goal]]
figure = "bench_acks_per_ns"
min = 2.1

[[goal]]
figure = "bench_idle_latency_cycles"
max = 17

[[goal]]
figure = "die_area_um2"
max = 61942
