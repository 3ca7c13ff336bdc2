source [file join [file dirname [info script]] .. scripts platform.tcl]
read_db $::env(VIEW_ODB)

# RELEASE 1.1 VIEW
# The SDC without its driving cells, the level's extracted parasitics and
# write_timing_model, one corner a session. The parasitics are read from the
# level's SPEF, which is what release 1.1 extracted and read back.
set ::SIGNOFF_MODE func
set ::timing_model_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
