include = "signoff/pse_slice.limits.toml"
design = "designs/pse_slice.json"

[files]
synth = "build/pse_slice/synth.v"
def = "build/pse_slice/final.def"
gds = "build/pse_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout; the RTL ties scan_out low"
