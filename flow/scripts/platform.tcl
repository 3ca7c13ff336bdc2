source $::env(CONFIG)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set platform $::env(PLATFORM_DIR)
set_thread_count $threads

# BLOCK VIEWS
# A hardened block's views come from its final database, or from its clock
# tree stage where BLOCK_VIEWS is early, so that this level can be placed and
# routed while the block is still being routed.
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) eq "early" ? "early/" : ""}]

# LIBERTY
# One corner a session, SS unless CORNER names TT or FF, except in the stages
# that repair hold, which load SS and FF together through CORNERS. Cell
# libraries come first, so that the SDC is read in their units (ps, fF).
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach lib_corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_args [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    set view [expr {[file exists $lib_dir/$master.lib] ? "$lib_dir/$master.lib" : "$build/../$master/$block_views${master}_$lib_corner.lib"}]
    read_liberty {*}$corner_args $view
  }
}

set primary [lindex $vt_list 0]
set dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* {*}$extra_dont_use]
