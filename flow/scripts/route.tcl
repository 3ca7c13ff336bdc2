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
# Detailed routing is the longest stage, so it gets eight threads, a fixed
# count that keeps its result repeatable. From its tenth pass the router
# works on stubborn tiles, which held the top at 43 violations while it grew
# past 26 GB and ran out of memory twice, so the stage stops after nine passes
# and leaves what is left to its report.
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 9 -verbose 1
log_step detailed_route

# The kit's LEF carries no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/antennas.rpt

# FILL
# Each gap takes fill of its neighbours' Vt, so every flavour's fillers are offered.
filler_placement [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

write_db $build/6_route.odb
