source [file join [file dirname [info script]] platform.tcl]

read_db $::env(VIEW_ODB)
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
