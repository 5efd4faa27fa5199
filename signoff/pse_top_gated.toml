include = ["signoff/pse_top.limits.toml", "signoff/pse_top_power.toml"]
design = "designs/pse_top_gated.json"

[vars]
layout = "build/pse_top_gated"
slice = "build/pse_slice_gated"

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
report = "build/signoff/pse_slice_gated/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched by location in the layout; the RTL ties its own scan outputs low"

[[rebuilt]]
committed = "signoff/pse_top_power.toml"
built = "$layout/power_sources.toml"

[[allow]]
what = "unread_input"
names = ["req0_data[49]", "req0_data[50]", "req0_data[51]", "req0_data[52]", "req0_data[53]", "req0_data[54]", "req0_data[55]", "req0_data[56]", "req0_data[57]", "req0_data[58]", "req0_data[59]", "req0_data[60]", "req0_data[61]", "req0_data[62]", "req0_data[63]", "req1_data[49]", "req1_data[50]", "req1_data[51]", "req1_data[52]", "req1_data[53]", "req1_data[54]", "req1_data[55]", "req1_data[56]", "req1_data[57]", "req1_data[58]", "req1_data[59]", "req1_data[60]", "req1_data[61]", "req1_data[62]", "req1_data[63]", "ack0_data[79]", "ack0_data[80]", "ack0_data[81]", "ack0_data[82]", "ack0_data[83]", "ack0_data[84]", "ack0_data[85]", "ack0_data[86]", "ack0_data[87]", "ack0_data[88]", "ack0_data[89]", "ack0_data[90]", "ack0_data[91]", "ack0_data[92]", "ack0_data[93]", "ack0_data[94]", "ack0_data[95]", "ack1_data[79]", "ack1_data[80]", "ack1_data[81]", "ack1_data[82]", "ack1_data[83]", "ack1_data[84]", "ack1_data[85]", "ack1_data[86]", "ack1_data[87]", "ack1_data[88]", "ack1_data[89]", "ack1_data[90]", "ack1_data[91]", "ack1_data[92]", "ack1_data[93]", "ack1_data[94]", "ack1_data[95]"]
reason = "reserved bits of the request and acknowledgment words, which the interface says are ignored"

[[allow]]
what = "unread_input"
names = ["ack0_data[47]", "ack0_data[48]", "ack0_data[49]", "ack0_data[50]", "ack0_data[51]", "ack0_data[52]", "ack0_data[53]", "ack0_data[54]", "ack0_data[55]", "ack0_data[56]", "ack0_data[57]", "ack0_data[58]", "ack0_data[59]", "ack0_data[60]", "ack1_data[47]", "ack1_data[48]", "ack1_data[49]", "ack1_data[50]", "ack1_data[51]", "ack1_data[52]", "ack1_data[53]", "ack1_data[54]", "ack1_data[55]", "ack1_data[56]", "ack1_data[57]", "ack1_data[58]", "ack1_data[59]", "ack1_data[60]"]
reason = "the echoed timestamp field is 32 bits wide, and only its low 18 bits carry the decision timestamp; the interface says the others are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every AXI4-Lite access is 32 bits wide, so address bits 1:0 are ignored"
