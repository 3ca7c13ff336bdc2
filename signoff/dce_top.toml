include = ["signoff/dce_top.limits.toml", "flow/dce_top/power_sources.toml"]
design = "designs/dce_top.json"
# Large design: every tool gets three times its default time-out.
patience = 3
timing.depth_derates = "the slice's Liberty carries the slice's own derates (5%, 10% on its memories) inside every arc, checks included, so its instances take 1.0"

[files]
synth = "build/dce_top/1_synth.v"
odb = "build/dce_top/7_final.odb"
gds = "build/dce_top/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_top.sdc"]

# PORTS
# In the functional mode the chain ports carry no data, and both resets are
# asynchronous with a set_max_delay. They get these figures, so that every
# endpoint has a clock. The chain ports take 200 ps there, since the shift
# mode times them at the tester's figures. Each reset takes zero delay on
# its own clock, as the SDC gives it.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]

# MEMORIES AND SLICES
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "dce_slice"
lef = "build/dce_slice/dce_slice.lef"
gds = "build/dce_slice/7_final.gds"
lib = { slow = "build/dce_slice/dce_slice_SS.lib", typical = "build/dce_slice/dce_slice_TT.lib", fast = "build/dce_slice/dce_slice_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and the clock gates' test enables are added after synthesis"

# CONSTANT OUTPUTS AND UNREAD INPUTS
# Each follows from the interface: every read is one aligned 16-byte beat,
# the columns at or above COLUMNS (2 here) read zero, and the chain ports
# beyond the top's chains are tied low.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "every read is one 16-byte line, so the address is aligned to 16 bytes (Interface of guangxi-dce, AXI4 read master)"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]",
  "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]",
  "m_axi_arburst[0]", "m_axi_arburst[1]"]
reason = "every read is one beat of 16 bytes in an incrementing burst: ARLEN 0, ARSIZE 4, ARBURST INCR (Interface of guangxi-dce, AXI4 read master)"

[[allow]]
what = "constant_output"
names = ["psum_data[64]", "psum_data[65]", "psum_data[66]", "psum_data[67]", "psum_data[68]", "psum_data[69]", "psum_data[70]", "psum_data[71]", "psum_data[72]", "psum_data[73]", "psum_data[74]", "psum_data[75]", "psum_data[76]", "psum_data[77]", "psum_data[78]", "psum_data[79]", "psum_data[80]", "psum_data[81]", "psum_data[82]", "psum_data[83]", "psum_data[84]", "psum_data[85]", "psum_data[86]", "psum_data[87]", "psum_data[88]", "psum_data[89]", "psum_data[90]", "psum_data[91]", "psum_data[92]", "psum_data[93]", "psum_data[94]", "psum_data[95]", "psum_data[96]", "psum_data[97]", "psum_data[98]", "psum_data[99]", "psum_data[100]", "psum_data[101]", "psum_data[102]", "psum_data[103]", "psum_data[104]", "psum_data[105]", "psum_data[106]", "psum_data[107]", "psum_data[108]", "psum_data[109]", "psum_data[110]", "psum_data[111]", "psum_data[112]", "psum_data[113]", "psum_data[114]", "psum_data[115]", "psum_data[116]", "psum_data[117]", "psum_data[118]", "psum_data[119]", "psum_data[120]", "psum_data[121]", "psum_data[122]", "psum_data[123]", "psum_data[124]", "psum_data[125]", "psum_data[126]", "psum_data[127]"]
reason = "columns at or above COLUMNS read zero, and COLUMNS is 2, so bits 64 to 127 of the partial-sum word are zero (Interface of guangxi-dce, Multiply-accumulate and Partial sum output)"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every read is one beat, so the last flag carries nothing (Interface of guangxi-dce, Top ports)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets on their clocks"

[[crossing]]
scheme = "synchroniser"
from = ["start_req_reg", "status_ack_reg", "status_req_reg"]
reason = "request and acknowledge toggles between ring_clk and clk (the ring's start request and status acknowledge and the core control's status request, named as synthesis leaves them)"

[[crossing]]
scheme = "qualified"
from = ["start_config[*]_reg", "status_data[*]_reg"]
reason = "held from before the request toggles until the acknowledge returns"

# POWER
[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x34 = 1.5
