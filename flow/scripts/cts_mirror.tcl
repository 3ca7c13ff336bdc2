# CLOCK TREE STAGE, SECOND PROCESS
# Mirrors cells to shorten their nets on the database that cts.tcl wrote,
# read afresh so that the result repeats, and writes the stage's reports.
source [file join [file dirname [info script]] platform.tcl]
set scripts [file dirname [info script]]

read_db $build/5_cts_unmirrored.odb
# The reports time the built tree, as cts.tcl does after it.
set ::clock_tree_built 1
source $scripts/constraints.tcl
set_wire_rc -clock -layer M5

optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing_report $reports/cts_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_clock_skew >> $timing_report
report_clock_latency >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area

write_db $build/5_cts.odb
