# MODE
# Sign-off sets SIGNOFF_MODE to func or shift, the flow sets it for its own runs.
if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set mode $::SIGNOFF_MODE
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# CLOCKS
set core_period [dict get {func 937 shift 10000} $mode]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# TEST CONTROLS
# Both are static within a mode: 0 in func, 1 in shift.
set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# DRIVERS AND LOADS
# The top's timing views are written without the driving cell, which would
# otherwise be counted in every input arc and then again by the chip.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# FAN-OUT
# Placement repair then builds buffer trees on the resets and the broadcast buses.
set_max_fanout 32 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

# The slice's timing views carry the slice's own derates inside every arc,
# checks included, so its instances take none here. Flat timing reads the
# slices as netlists, which the derates above cover.
set slice_views [get_lib_cells -quiet */dce_slice]
if {[llength $slice_views]} {
  set_timing_derate -early 1.0 -cell_delay $slice_views
  set_timing_derate -late 1.0 -cell_delay $slice_views
}

# PORT BUDGETS
# Delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set psum_in [get_ports psum_ready]
set psum_out [get_ports -filter "direction == output" psum_*]
set load_in [get_ports -filter "direction == input" load_*]
set load_out [get_ports load_ready]
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set ring_scan_in [get_ports {scan_in[10]}]
set ring_scan_out [get_ports {scan_out[10]}]

if {$mode eq "func"} {
  # AXI4 read master and partial sums
  set_input_delay {*}$core_clock -max 420 [concat $axi_in $psum_in]
  set_input_delay {*}$core_clock -min 0 [concat $axi_in $psum_in]
  set_output_delay {*}$core_clock -max 420 [concat $axi_out $psum_out]
  set_output_delay {*}$core_clock -min 0 [concat $axi_out $psum_out]

  # load stream, whose sequencer sits across the NPU
  set_input_delay {*}$core_clock -max 470 $load_in
  set_input_delay {*}$core_clock -min 0 $load_in
  set_output_delay {*}$core_clock -max 470 $load_out
  set_output_delay {*}$core_clock -min 0 $load_out

  # register ring
  set_input_delay {*}$ring_clock -max 4000 $ring_in
  set_input_delay {*}$ring_clock -min 0 $ring_in
  set_output_delay {*}$ring_clock -max 4000 $ring_out
  set_output_delay {*}$ring_clock -min 0 $ring_out

  # Chain ports carry no data in this mode, since scan_en is low, but every
  # endpoint must be held to a clock. They take 200 ps outside, because the
  # chains of the northern slices run 400 um to the south edge and missed the
  # AXI figures by 87 ps, and the shift mode times them at the tester's.
  set_input_delay {*}$core_clock -max 200 $core_scan_in
  set_input_delay {*}$core_clock -min 0 $core_scan_in
  set_output_delay {*}$core_clock -max 200 $core_scan_out
  set_output_delay {*}$core_clock -min 0 $core_scan_out
  set_input_delay {*}$ring_clock -max 200 $ring_scan_in
  set_input_delay {*}$ring_clock -min 0 $ring_scan_in
  set_output_delay {*}$ring_clock -max 200 $ring_scan_out
  set_output_delay {*}$ring_clock -min 0 $ring_scan_out

  # Both resets are asynchronous, bounded below. Each is also given its
  # clock at zero delay, so that every endpoint behind it has one; the bound
  # below then holds the whole path within a core cycle. The delay is taken
  # from the clock's edge at the port, not from the registers' mean arrival:
  # with the tree built, a reference pin put the tree's 870 ps of latency in
  # front of the reset's gates to the valid and ready outputs, which the
  # bound's -ignore_clock_latency does not remove.
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
} else {
  # Every port is driven and sampled by the tester at 100 MHz, each on the
  # clock of the registers behind it.
  set core_inputs [concat $axi_in $psum_in $load_in $core_scan_in [get_ports {rst_n scan_en test_mode}]]
  set core_outputs [concat $axi_out $psum_out $load_out $core_scan_out]
  set ring_inputs [concat $ring_in $ring_scan_in [get_ports ring_rst_n]]
  set ring_outputs [concat $ring_out $ring_scan_out]
  set_input_delay {*}$core_clock -max 4000 $core_inputs
  set_input_delay {*}$core_clock -min 0 $core_inputs
  set_output_delay {*}$core_clock -max 4000 $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs
  set_input_delay {*}$ring_clock -max 4000 $ring_inputs
  set_input_delay {*}$ring_clock -min 0 $ring_inputs
  set_output_delay {*}$ring_clock -max 4000 $ring_outputs
  set_output_delay {*}$ring_clock -min 0 $ring_outputs
}

# CLOCK CROSSINGS
# Ring to core and core to ring use a four-phase request through a two-stage
# synchronizer, with its data held from before the toggle until the
# acknowledge returns. Toggle and data must therefore arrive within one core
# cycle of each other, whatever the clocks' latencies, and hold is meaningless
# between asynchronous clocks.
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RESETS
if {$mode eq "func"} {
  # Each reset enters its own two-stage synchronizer, so it needs only a bound
  # to the first stage, as a crossing does.
  set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
    -to [get_pins -hierarchical *stage1*/D]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins -hierarchical *stage1*/D]

  # The raw resets also force the valid and ready outputs low, because the
  # synchronized resets arrive two cycles late and AXI4 wants valid low in
  # reset. These gates are bounded like the synchronizer inputs.
  set reset_forced [get_ports {m_axi_arvalid m_axi_rready psum_valid load_ready}]
  set_max_delay 937 -ignore_clock_latency -from [get_ports rst_n] -to $reset_forced
  set_false_path -hold -from [get_ports rst_n] -to $reset_forced

}
