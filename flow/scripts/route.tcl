source [file join [file dirname [info script]] platform.tcl]
set scripts [file dirname [info script]]

proc log_step {name} {
  puts [format "step: %-24s %6.0f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
set stage_start [clock milliseconds]

read_db $build/6_grt.odb
read_guides $build/6_grt.guide
set block [ord::get_db_block]

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# Detailed routing is the longest stage, so it gets eight threads, or the
# level's route_threads, a fixed count that keeps its result repeatable. Once few violations are left the
# router turns to stubborn tiles, which held the top at 43 and 58 violations
# while it grew past 26 and 33 GB and ran out of memory three times (runs 15
# and 16); the top's passes 0 to 8 were guide-tile passes under 17 GB. So
# the stage stops after pass 8 and leaves what is left to its report and the
# ECO stage. The slice of run 13 reached no violation in its pass 6.
set_thread_count [expr {[info exists route_threads] ? $route_threads : 8}]
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 8 -verbose 1
log_step detailed_route

# The kit's LEF carries no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/antennas.rpt

# FILL
# Each gap takes fill of its neighbours' Vt, so every flavour's fillers are offered.
filler_placement [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

write_db $build/6_route.odb
