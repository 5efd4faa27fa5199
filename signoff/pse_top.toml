include = ["signoff/pse_top.limits.toml", "signoff/pse_top_power.toml"]
design = "designs/pse_top.json"

[vars]
layout = "build/pse_top"
slice = "build/pse_slice"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "pse_slice"
lef = "$slice/views/pse_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/pse_slice_slow.lib", typical = "$slice/views/pse_slice_typical.lib", fast = "$slice/views/pse_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched by location in the layout; the RTL ties its own scan outputs low"

[[rebuilt]]
committed = "signoff/pse_top_power.toml"
built = "$layout/power_sources.toml"
