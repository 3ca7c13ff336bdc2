source [file join [file dirname [info script]] platform.tcl]
set scripts [file dirname [info script]]
set level_dir [file dirname $::env(CONFIG)]

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$build/../$master/$block_views$master.lef"}]
}

read_verilog $build/1_synth.v
link_design $top
set block [ord::get_db_block]

source $scripts/scan_swap.tcl

# CORE SIZE
# Standard cells after the scan swap and macros by their LEF outlines, over the
# starting utilisation. Height is a whole number of row pairs, so that the rails
# match at both edges, and width a whole number of sites.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[[ord::get_db] findLib asap7sc7p5t_28_${primary}_1x_220121a] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / 1000.0}]
set site_width [expr {[$site getWidth] / 1000.0}]
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_height [expr {2 * $row_height * round(sqrt($core_area / $aspect_ratio) / (2 * $row_height))}]
set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
if {[info exists frozen_core]} {
  puts [format "floorplan: derived core %.3f x %.3f um, frozen core used" $core_width $core_height]
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS AND PINS
source $level_dir/macros.tcl
source $level_dir/pins.tcl

# TAPS
# The kit's tap script, with the row cut at the macro halo.
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_$primary
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl

report_design_area
write_db $build/2_floorplan.odb
