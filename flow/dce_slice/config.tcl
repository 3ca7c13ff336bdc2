# SYNTHESIS
set top dce_slice
set macro_masters {fakeram_256x128 fakeregfile_64x64}

# LVT gives the flops, clock gates and clock buffers, because RVT flops left
# the placed slice 60 ps short. ABC maps logic onto all three flavours by
# delay, and repair swaps Vt by slack. SLVT must stay under 32% of cells. RVT
# is read in every session for the port drivers.
set vt_list {L R SL}

# ABC's target: 937 ps less 28 ps uncertainty, 47 ps of derate, 70 ps
# clock-to-output and 30 ps setup, and 40 ps kept for wires.
set abc_delay_ps 720
set abc_load_ff 3.9                 ;# four BUFx2 inputs
set abc_driver BUFx2_ASAP7_75t_R
set extra_dont_use {DFFHQx4_ASAP7_75t_*}

# FLOORPLAN
# Core area is the cell area after the scan swap plus 6,554 um2 of macros
# (four 16.72 x 84 um line macros, four 8.36 x 28 um tag macros), over 0.54,
# with the width 1.3 times the height. With 5,415 um2 of cells the core is
# 22,170 um2, 169.9 x 130.7 um, against 156 x 120 um planned for 3,600 um2.
# The column of a line macro, two halos and a tag macro needs 116 um.
set utilisation 0.54
set aspect_ratio 1.3

# The outline was fixed at the RTL freeze, from the frozen RTL's 5,437 um2 of
# cells at 54%, so that the top's floorplan no longer follows each synthesis.
set frozen_core {169.884 130.680}
set core_margin 2.16                ;# a multiple of the row height and the M4 pitch, so macros flush with the core sit on tracks
set macro_halo 2.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25          ;# the platform's own track reduction for global route
set pin_layers {M4 M6}

# PLACEMENT
# Repeaters at least every 150 um: the top's fill bus to slice 3 had one
# buffer on a 400 um net and reached the slice with a 2.7 ns slew.
set max_wire_length 150
set place_density 0.62              ;# local target; cells fill 54% of the free core
set threads 4
set repair_timing_args {}

# CLOCK TREE AND REPAIR
# Flat timing reads hold inside a block a few ps worse than the block alone,
# so the slice keeps 10 ps of hold margin.
set clock_port clk
set register_tree_macros {fakeram_256x128 fakeregfile_64x64}
set root_fed_macros {}
set setup_margin 0
set hold_margin 10

# SCAN
set scan_chains {{0 clk} {1 clk}}   ;# chain index on scan_in/scan_out, clock
set scan_exclude {}                 ;# synchronizer first stages, none in the slice
set scan_fold 0
