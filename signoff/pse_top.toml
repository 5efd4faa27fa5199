include = "signoff/pse_top.limits.toml"
design = "designs/pse_top.json"

[files]
synth = "build/pse_top/synth.v"
def = "build/pse_top/final.def"
gds = "build/pse_top/final.gds"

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
lef = "build/pse_slice/views/pse_slice.lef"
gds = "build/pse_slice/final.gds"
lib = { slow = "build/pse_slice/views/pse_slice_slow.lib", typical = "build/pse_slice/views/pse_slice_typical.lib", fast = "build/pse_slice/views/pse_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched by location in the layout; the RTL ties its own scan outputs low"
