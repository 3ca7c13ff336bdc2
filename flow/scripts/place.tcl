source [file join [file dirname [info script]] platform.tcl]
set scripts [file dirname [info script]]
set level_dir [file dirname $::env(CONFIG)]

proc log_step {name} {
  puts [format "step: %-24s %6.0f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
set stage_start [clock milliseconds]

read_db $build/3_pdn.odb
set block [ord::get_db_block]

source $scripts/constraints.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
# Timing drives the net weights only: the placer's own buffering is dropped,
# so that repair_design below makes every netlist change of this stage. One
# reweighting pass took half the time of the default two and lost no slack
# after repair.
if {[file exists $level_dir/channels.tcl]} {
  source $level_dir/channels.tcl
}
global_placement -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {40} \
  -density $place_density -pad_left 1 -pad_right 1

if {[info exists channel_repeaters]} {
  foreach inst $channel_repeaters {
    $inst setPlacementStatus PLACED
  }
}
log_step global_placement

source $scripts/scan_stitch.tcl
if {[file exists $level_dir/spares.tcl]} {
  source $level_dir/spares.tcl
}
log_step scan_and_spares

# LEGALISATION AND REPAIR
# The test pins are held by case analysis in the functional mode, and both
# buffer_ports and repair_design pass over constant nets. They are freed here,
# so that every port gets its buffer and scan_en its fanout tree.
detailed_placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
log_step repair_design
repair_timing -setup -skip_pin_swap {*}$repair_timing_args
log_step repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose
log_step detailed_placement

# REPORTS
estimate_parasitics -placement
report_tns > $reports/place_timing.rpt
report_wns >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt

set counts {}
set flavours {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set report [open $reports/place_cells.rpt w]
puts $report "cells $cells (macros and taps aside)"
dict for {flavour count} $flavours {
  puts $report [format "%-4s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
report_design_area

# CHECKS
source $scripts/place_checks.tcl
log_step checks

write_db $build/4_place.odb
write_verilog $build/4_place.v
