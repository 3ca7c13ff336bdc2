# Deformable convolution engine top level, with four dce_slice partitions
kind = "block"
kit = "asap7"
cells = 28000                  # twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.3              # the top's share of the 3% budget a rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.937           # crossings between ring_clk and clk, and the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937              # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "psum_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.470]        # the load sequencer sits across the NPU
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]          # tester timing at 100 MHz, as for the ring
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"   # neighbouring NPU logic, clocks and resets too
load_ff = 4

[[goal]]
figure = "bench_pixel_cycles"  # cycles per output pixel per 16 input channels, all hits
max = 9.0

[[goal]]
figure = "die_area_um2"        # bounding box of the L fixed at RTL freeze: 410.724 x 433.620 um, notch 30% of it
max = 178099.0
