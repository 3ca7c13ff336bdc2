source [file join $::env(FLOW_DIR) scripts platform.tcl]

# The late change folds cg into the set hash, which adds one XOR level to
# every path from the hash's input registers to the tag macros' read
# address. Those paths must keep the reserve at SS, on extracted parasitics.
set reserve_ps [expr {[info exists ::env(HASH_RESERVE_PS)] ? $::env(HASH_RESERVE_PS) : 80}]
set sdc [expr {[info exists ::env(HASH_SDC)] ? $::env(HASH_SDC) : $::env(SDC)}]

read_db $::env(ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $build hash_slack.spef]
write_spef $spef
read_spef $spef

# Every path into a read address is checked, whatever its start point,
# because synthesis names the hash's input registers after whichever output
# they share (the cg registers took hash_tag's name).
set ends [get_pins -hierarchical {*u_tag.u_macro/raddr_in*}]
if {[llength $ends] == 0} {
  puts "FAIL hash_slack: no read address pins"
  exit 1
}

set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1000 -endpoint_path_count 8]
if {[llength $paths] == 0} {
  puts "FAIL hash_slack: no timed path to the read addresses"
  exit 1
}
set worst 1e9
set starts {}
foreach path $paths {
  set worst [expr {min($worst, [sta::format_time [$path slack] 3])}]
  dict set starts [get_full_name [get_property $path startpoint]] 1
}
report_checks -to $ends -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1

set verdict [expr {$worst >= $reserve_ps ? "PASS" : "FAIL"}]
puts [format "%s hash_slack: worst %.1f ps over %d paths from %d start points to %d read address pins (reserve %d ps)" \
  $verdict $worst [llength $paths] [dict size $starts] [llength $ends] $reserve_ps]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
