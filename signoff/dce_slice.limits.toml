# Deformable convolution slice, hardened and placed four times in dce_top
kind = "block"
kit = "asap7"
cells = 52000                  # twice the 26,000-cell estimate of one slice

[limits]
ir_drop_pct = 0.7              # the slice's share of the 3% budget a rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "bench_sample_cycles" # cycles per 16-channel sample in one slice, all hits
max = 4.0

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 174.204 x 135.000 um, 1.3:1 at 54% starting utilization
max = 23518.0
