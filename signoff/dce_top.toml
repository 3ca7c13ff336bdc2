include = ["signoff/dce_top.limits.toml", "flow/dce_top/power_sources.toml"]
design = "designs/dce_top.json"
# Large design: every tool gets three times its default time-out.
patience = 3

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
# mode times them at the tester's figures. The ring reset also
# gates ring_out_valid, and takes the ring inputs' budget for it.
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
from = ["u_ring.start_req", "u_ring.status_ack", "u_control.status_req"]
reason = "request and acknowledge toggles between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.start_config", "u_control.status_data"]
reason = "held from before the request toggles until the acknowledge returns"

# POWER
[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x34 = 1.5
