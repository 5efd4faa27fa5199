include = "signoff/pse_slice.limits.toml"
design = "designs/pse_slice_gated.json"

[vars]
layout = "build/pse_slice_gated"
slice = "build/pse_slice_gated"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["req_data[7]", "req_data[8]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "ack_data[61]", "ack_data[62]", "ack_data[63]"]
reason = "zero or reserved bits of the slice's request and acknowledgment words, kept so that both words stay 64 bits wide on the slice boundary"

[[allow]]
what = "unread_input"
names = ["ack_data[27]", "ack_data[28]", "ack_data[29]"]
reason = "the smoothed RTT adds the sample shifted right by three, so the sample's three low bits never reach a register"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
