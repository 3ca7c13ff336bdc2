# SYNTHESIS
set top dce_top
set macro_masters {fakeram_256x128 fakeram7_256x34 dce_slice}
set slice_master dce_slice

# RVT gives the flops, clock gates and clock buffers (the slice's are LVT),
# and the port drivers of the constraints are RVT buffers. ABC maps logic
# onto all three flavours by delay, and the SLVT share is counted after
# placement against the 32% cell limit.
set vt_list {R L SL}
set abc_delay_ps 720                ;# period less clock-to-Q, setup, uncertainty and derate
set abc_load_ff 3.9                 ;# four BUFx2 inputs
set abc_driver BUFx2_ASAP7_75t_R
set extra_dont_use {DFFHQx4_ASAP7_75t_*}

# FLOORPLAN
# The die is the bounding box of the L. The three slices of the column stand
# 12 um apart on the spine's east side, slice 3 12 um east of slice 2, and the
# box follows from the slice abstract's size:
#   width  = margin + spine + 2 x slice width + channel + margin
#   height = margin + 3 x slice height + 2 x channel + margin
# With 156 x 120 um slices and a 38 um spine that is about 366 x 389 um.
#
# A 38 um spine does not hold the top's memories with room for logic. The
# weight copies (16.72 um wide) stand in one column facing the slices and the
# offset banks (8.93 um) in a second column behind them, with 2 um halos. The
# copies' pins need an interface strip of rows before the slice edge, and the
# banks' pins a logic strip along the west edge, and at 38 um these two strips
# share 38 - 16.72 - 8.93 - 4 = 8.35 um, about 2 um of rows between them after
# their halos. The spine is widened to 46 um, which gives an 8.3 um logic
# strip west of the banks and an 8 um interface strip east of the copies (4 um
# of rows for the weight address muxes and the memories' hold buffers). The
# spine then has 7,200 um2 of rows. The top's logic came to 24,200 cells at
# synthesis (14,000 planned) and 4,300 um2 in the spine after placement
# repair, 60% of its rows, which leaves little for the clock tree and hold
# buffers. The slices keep their size.
#
# The notch is the box's northeast corner above the channel between slices 1
# and 2 and east of the slice column, so that slice 3's buses can turn the
# corner in the channels. It measures 170 x 255 um whatever the spine, so its
# share falls as the spine widens, from 30.4% at 38 um to 29.8% at 46 um.
set spine_width 46.0
set channel 12.0                    ;# at most 12 um between slices
set core_margin 2.16                ;# as the slice's, eight rows and 45 M4 tracks
set notch_share_min 0.30
set notch_share_max 0.31
set macro_halo 2.0
set block_halo 2.0
set interface_strip 8.0             ;# copy pin edge to slice pin edge
set memory_gap 4.0                  ;# between stacked memories, two halos

# ROUTING
# Slice 3's 392 port nets (its weight copy's 137 among them) run east in the
# channel between slices 1 and 2 and south in the one between slices 2 and 3.
# Across a 11.9 um channel there are about 264 M2 tracks (one in seven under
# the rails), 247 on M4 and 185 on M6, so M4 and M6 alone would be 90% full
# and M2 is needed too, for 56% in all. The south-running channel has 333 M3,
# 250 M5 and about 120 M7 tracks beside the M7 straps (three strap pairs cross it).
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25          ;# the platform's own track reduction for global route
# The top's detailed routes (47 and 57 minutes at eight threads in run 21)
# take twelve, since nothing else runs beside them in a sign-off build.
set route_threads 12
set west_pin_layers {M4 M6}
set south_pin_layers {M5 M7}

# POWER
# Bumps on M9 in two offset square arrays, one a rail, so that each rail's
# bumps stand 50 um apart and the nearest bump of the other rail 35 um away.
set bump_pitch 50.0
set bump_size 16.0
# The M7 straps stand in VDD and VSS pairs, and a pair stands near each
# slice's vertical centre line (x = 135.270 and 321.462 um, 36 pitches apart),
# because sign-off draws a slice's current from the middle of each of its M6
# straps, 1.32 ohm/um of M6 from the nearest strap of the net. The pairs sit
# 0.768 um (12 M7 tracks) east of those lines: centred on them, a VSS strap
# stood over the west edge of the offset memories, and its stack's M5 pad
# lay beside their pins' escapes (30 M5 spacing misses in run 18). M8 is at the
# kit's maximum width, and M8 and M9 keep the 1.0 um spacing of wide metal.
set m7_strap_width 0.544
set m7_strap_pitch 5.172            ;# a pair, so a 8.93 um bank is crossed by both nets
set m7_strap_spacing 0.136
set m7_strap_offset 4.238           ;# centre of the pair's VSS strap from the core's edge
set m8_strap_width 2.0
set m8_strap_pitch 6.0
set m9_strap_width 2.6
set m9_strap_pitch 7.2              ;# a 16 um pad covers two or three straps of its net

# PLACEMENT
# Repeaters at least every 150 um: the top's fill bus to slice 3 had one
# buffer on a 400 um net and reached the slice with a 2.7 ns slew.
set max_wire_length 150
set place_density 0.55
set threads 4

# The AXI master's address sums are pulled to the address queue that they
# feed: placed beside the multiply stage and the layer registers, run 20 had
# the 28-bit add from the sums to the queue cross 190 um of the spine in its
# middle, on two nets driven by an OA211x2 and a buffer (setup -56.9 ps).
# The address queue goes first, beside its read-address pins, since
# m_axi_arready's 420 ps budget reaches its 141 registers: left to the
# placer, the queue stood 50 to 120 um from those pins (run 21: setup
# -35.3 ps after the first ECO round).
# The arbiter's select registers stand half way between the slices' miss
# inputs that reach them, 224 um apart along the spine, in two columns, since
# there the spine's only rows are the 4 um strip before the slices: pulled
# north with the address pipeline, they took slice 2's request over 200 um
# (-72.2 ps at global route).
set pull_registers {{u_axi.u_address_queue.* m_axi_ar*} {u_axi.select_* -sources 2} u_axi.sum_*}

# The channel repeaters to the far slice would look needless to timing repair,
# whose wire estimate crosses the slice in between, so it removes no buffers.
set repair_timing_args {-skip_buffer_removal}

# CLOCK TREE AND REPAIR
# The SRAMs hang on the register tree, and the slices are fed from the root
# through buffers of their own, ahead of the top's registers by about the
# slices' own insertion delay.
set clock_port clk
set register_tree_macros {fakeram_256x128 fakeram7_256x34}
set root_fed_macros {dce_slice}
# The slices' insertion delay is read from their SS views (mean register
# arrival after the clock pin, no driving cell). Run 17's tree took a fixed
# 312 ps, and flat timing then found slice 3's port registers clocked 118 ps
# before the top's registers that feed them.
set delay_tolerance 10              ;# ps
# Leaves of at most 16 sinks within 30 um: with the tree builder's own choice
# (20 sinks, 50 um) run 17 had leaf buffers at 33 to 35 loads after repair and
# 143 ps of clock slew at TT on one wide leaf.
set cts_args {-sink_clustering_size 16 -sink_clustering_max_diameter 30}
# Registers farther than 40 um from their leaf move to a leaf of the same
# tree within 40 um, up to 24 registers a leaf, or get a leaf of their own
# beside them, and clock wires over 60 um get a buffer: the default 150 um
# left 36 register clock pins over 70 ps of slew at SS after the tree in run
# 18, 60 um left 9, worst 75 ps. Sign-off still read 74.1 ps at TT on 13 pins
# in run 19, on a leaf 17 to 50 um from its 16 registers, so a leaf buffer
# more than 10 um from its registers' centroid moves there.
set sink_reassign_distance 40.0     ;# um
set max_leaf_registers 24
set clock_wire_length 60            ;# um
set leaf_center_distance 10.0      ;# um
set branch_east_of 48.0             ;# um, the spine's east edge
# Clock gates moved onto the free registers' tree (cts.tcl, gate_feed_distance)
# were tried on run 21's placement at 30 um: TNS after the tree's repair
# -361.9 to -236.7 ps, but at global route setup -11.7 to -22.7 ps and TNS
# -138 to -772 ps (the AXI read-ready inputs into the address queue), so the
# level leaves it unset.
set setup_margin 0
# Global route's repair works to 40 ps: on the spine's long nets extraction
# took 40 to 60 ps from the global route's estimate in run 20 (the address
# sums' path -0.4 ps at global route, -60.8 ps routed: 41 ps on an 80 um net
# driven by an OA211x2, 24 ps of earlier capture clock), and the ECO after
# detailed route only sizes cells.
set grt_setup_margin 40
set hold_margin 8                   ;# ps, run 17 kept 5 ps and read -0.7 ps at FF after the ECO route
# Hold buffers after the tree and at global route leave the same 40 ps of
# setup: the hold repair put a BUFx2 on the address queue's pop, which
# m_axi_arready shares with the queue's own shift paths, and the ready's
# path read -38.0 ps at global route.
set hold_repair_args {-setup_margin 40}
# The ECO's repair aims past zero, since its own full detailed route moves
# wires: run 18's slice reached +0.3 ps before its second round's route and
# -1.5 ps after it, with slews up to 16 ps over after repair had cleared them.
set eco_setup_margin 10             ;# ps
set eco_slew_margin 10              ;# percent
set shift_reset_hold 1              ;# the flow takes the shift mode's hold check on the reset ports

# SCAN
set scan_chains {{8 clk} {9 clk} {10 ring_clk}} ;# chain index on scan_in/scan_out, clock
set scan_exclude {*stage1*}         ;# synchronizer first stages
set scan_fold 1                  ;# the scan pins are on the south edge
