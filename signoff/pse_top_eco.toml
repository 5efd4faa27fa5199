include = "signoff/pse_top.limits.toml"
design = "designs/pse_top_eco.json"

[vars]
layout = "build/pse_top_eco"
base = "build/pse_top"
slice = "build/pse_slice_eco"

[files]
synth = "$base/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$base/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the ECO revision changes the slices alone, so the top keeps its routed database, held here against the base revision's netlist, and takes the new slice views and GDS"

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
report = "build/signoff/pse_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched by location in the layout; the RTL ties its own scan outputs low"
