include = "signoff/dce_slice.limits.toml"
design = "build/eco/src/designs/dce_slice.json"
# Every tool gets twice its default time-out.
patience = 2

[files]
synth = "build/dce_slice_eco/1_synth.v"
odb = "build/dce_slice_eco/7_final.odb"
gds = "build/dce_slice_eco/7_final.gds"

# FROZEN SLICE
# Placement is the only item that holds the macros, and it holds every start cell with them.
[frozen]
start = "build/dce_slice/7_final.odb"
keep = ["outline", "pins", "pin_order", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/dce_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_slice.sdc"]

# PORT BUDGETS
# The slice's share of each interface, as the SDC sets it. The top's own
# constraints give the rest of the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.562]
output_ns = [0.0, 0.562]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.609]        # one fill bus for all four slices

[[timing.port]]
name = "wgt_data*"
modes = ["func"]
input_ns = [0.0, 0.609]        # starts at the weight copy's clock-to-output

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SCAN AND SPARES
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and the clock gates' test enables are added after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass, and keeps the pin so that its test pins match the top's"

[[allow]]
what = "unread_input"
names = [
  "wgt_data[16]", "wgt_data[17]", "wgt_data[18]", "wgt_data[19]", "wgt_data[20]", "wgt_data[21]",
  "wgt_data[22]", "wgt_data[23]", "wgt_data[24]", "wgt_data[25]", "wgt_data[26]", "wgt_data[27]",
  "wgt_data[28]", "wgt_data[29]", "wgt_data[30]", "wgt_data[31]", "wgt_data[48]", "wgt_data[49]",
  "wgt_data[50]", "wgt_data[51]", "wgt_data[52]", "wgt_data[53]", "wgt_data[54]", "wgt_data[55]",
  "wgt_data[56]", "wgt_data[57]", "wgt_data[58]", "wgt_data[59]", "wgt_data[60]", "wgt_data[61]",
  "wgt_data[62]", "wgt_data[63]", "wgt_data[80]", "wgt_data[81]", "wgt_data[82]", "wgt_data[83]",
  "wgt_data[84]", "wgt_data[85]", "wgt_data[86]", "wgt_data[87]", "wgt_data[88]", "wgt_data[89]",
  "wgt_data[90]", "wgt_data[91]", "wgt_data[92]", "wgt_data[93]", "wgt_data[94]", "wgt_data[95]",
  "wgt_data[112]", "wgt_data[113]", "wgt_data[114]", "wgt_data[115]", "wgt_data[116]", "wgt_data[117]",
  "wgt_data[118]", "wgt_data[119]", "wgt_data[120]", "wgt_data[121]", "wgt_data[122]", "wgt_data[123]",
  "wgt_data[124]", "wgt_data[125]", "wgt_data[126]", "wgt_data[127]"
]
reason = "with COLUMNS = 2 the MAC array reads two of the four output-channel bytes of each input channel in the weight word"

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the offset banks of the top, which the bench builds around the slice
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# POWER
[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 2.0
