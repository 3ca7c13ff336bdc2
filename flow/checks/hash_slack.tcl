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

set starts [get_cells -hierarchical {*u_hash.x*_reg *u_hash.y*_reg *u_hash.cg*_reg}]
set ends [get_pins -hierarchical {*u_tag.u_macro/raddr_in*}]
if {[llength $starts] == 0 || [llength $ends] == 0} {
  puts "FAIL hash_slack: [llength $starts] hash registers, [llength $ends] read address pins"
  exit 1
}

set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL hash_slack: no timed path from the hash registers to the read addresses"
  exit 1
}
set worst 1e9
foreach path $paths {
  set worst [expr {min($worst, [sta::format_time [$path slack] 3])}]
}
report_checks -from $starts -to $ends -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1

set verdict [expr {$worst >= $reserve_ps ? "PASS" : "FAIL"}]
puts [format "%s hash_slack: worst %.1f ps over %d paths from %d hash registers to %d read address pins (reserve %d ps)" \
  $verdict $worst [llength $paths] [llength $starts] [llength $ends] $reserve_ps]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
