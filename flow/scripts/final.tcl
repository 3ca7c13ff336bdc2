source [file join [file dirname [info script]] platform.tcl]

# The last timing-ECO round's database, or the late change's (FINAL_INPUT)
set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "6_eco3"}]
read_db $build/$final_input.odb

# CHECKS
check_placement -verbose
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {[$net getSigType] ni {POWER GROUND} && $pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted signal nets have no routed wire"
}

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
