source [file join [file dirname [info script]] platform.tcl]
set scripts [file dirname [info script]]
set level_dir [file dirname $::env(CONFIG)]

proc log_step {name} {
  puts [format "step: %-24s %6.0f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
set stage_start [clock milliseconds]

read_db $build/5_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $scripts/constraints.tcl
set_dont_use $dont_use

# GLOBAL ROUTE
# Clock nets stay off M2 and M3, where the cells' pins crowd them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set congestion_iterations 50
set congestion_args {}
set repair_at_global_route 1
# A level may repair at global route to a margin above its own setup margin
# (grt_setup_margin, ps), for the slack that extraction of the detailed
# routes takes from the global route's estimate.
set grt_margin $setup_margin
if {[file exists $level_dir/grt.tcl]} {
  source $level_dir/grt.tcl
}
if {[info exists grt_setup_margin]} {
  set grt_margin $grt_setup_margin
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose \
  {*}$congestion_args
log_step global_route

# REPAIR ON ROUTED PARASITICS
# Each repair is followed by an incremental route of the nets that it changed.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
if {$repair_at_global_route} {
  global_route -start_incremental
  # repair_design passes over nets held constant by case analysis, so the test
  # pins are freed for it: run 17's scan-enable nets reached 66 of the slice's
  # pins at up to 339 ps, and the top's clock gates' test enables at 861 ps.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $grt_margin -skip_pin_swap {*}$repair_timing_args
  hold_view 1
  repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_args] ? $hold_repair_args : {}}]
  hold_view 0
  detailed_placement
  # The incremental route can stop on a wrapped edge usage (GRT-0228, usage
  # 65535 against 3,300 on the slice of run 12), a known fault of its usage
  # bookkeeping. Every net is then routed again from the start.
  if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt {*}$congestion_args} message]} {
    puts "incremental global route stopped: $message"
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion_repair.rpt \
      {*}$congestion_args
    # The repair above was judged on parasitics in which the changed nets had
    # only placement estimates; after the full route run 12's slice read
    # -84.2 ps where the repair had left +0.04 ps. One more round on the new
    # routes sizes cells only, so that no net is added but the hold buffers,
    # and every net is routed once more.
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    repair_timing -setup -setup_margin $grt_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal
    hold_view 1
    repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_args] ? $hold_repair_args : {}}]
    hold_view 0
    detailed_placement
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion_repair.rpt \
      {*}$congestion_args
  }
  log_step repair
}

# REPORTS
estimate_parasitics -global_routing
set timing_report $reports/grt_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_clock_skew >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area

write_guides $build/6_grt.guide
write_db $build/6_grt.odb
