kind = "block"
kit = "asap7"
cells = 78000

[limits]
ir_drop_pct = 0.5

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

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "die_area_um2"
max = 10226
