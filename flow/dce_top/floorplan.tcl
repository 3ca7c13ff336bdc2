source $::env(FLOW_DIR)/scripts/platform.tcl
set scripts $::env(FLOW_DIR)/scripts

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

# GEOMETRY
# Every size is taken from the slice abstract as read, so a new abstract
# moves the box with it. Coordinates are in um. Macros stand on the site grid
# in x. In y the memories stand on the M4 pitch and the slices on 0.192 um,
# the M4 and M6 pitches together, so that every pin lies on a track. The core
# is a whole number of row pairs high.
set dbu [$block getDbUnitsPerMicron]
set slice_names [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $slice_master ? [$inst getName] : [continue]}
}]]
set slices [lmap name $slice_names {$block findInst $name}]
if {[llength $slices] != 4} {
  error "expected four slice instances, found [llength $slices]"
}
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]
set site_width 0.054
set track_y 0.048
set slice_grid_y 0.192

set core_x0 $core_margin
set core_y0 $core_margin
set column_x [expr {round(($core_x0 + $spine_width) / $site_width) * $site_width}]
set slice3_x [expr {floor(($column_x + $slice_width + $channel) / $site_width + 1e-6) * $site_width}]
set row2_y [expr {ceil($core_y0 / $slice_grid_y - 1e-6) * $slice_grid_y}]
set row1_y [expr {floor(($row2_y + $slice_height + $channel) / $slice_grid_y + 1e-6) * $slice_grid_y}]
set row0_y [expr {floor(($row1_y + $slice_height + $channel) / $slice_grid_y + 1e-6) * $slice_grid_y}]
set core_x1 [expr {ceil(($slice3_x + $slice_width) / $site_width - 1e-6) * $site_width}]
set core_y1 [expr {$core_y0 + ceil(($row0_y + $slice_height - $core_y0) / 0.54 - 1e-6) * 0.54}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

# The notch starts at the east edge of the slice column and at the south edge
# of slice 1, so the channel between slices 1 and 2 runs under it to slice 3.
set notch_x0 [expr {$column_x + $slice_width}]
set notch_y0 $row1_y
set notch_share [expr {($die_x1 - $notch_x0) * ($die_y1 - $notch_y0) / ($die_x1 * $die_y1)}]
if {$notch_share < $notch_share_min || $notch_share > $notch_share_max} {
  error [format "notch takes %.1f%% of the box" [expr {100 * $notch_share}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# NOTCH
# OpenROAD needs a rectangular die, so the L is made inside it: rows under the
# notch are cut back to its west edge, a hard placement blockage and routing
# obstructions on every layer cover it, and no pin may sit on its edges.
set notch_box [list [expr {round($notch_x0 * $dbu)}] [expr {round($notch_y0 * $dbu)}] \
  [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]]

# Rows stop 1.08 um short of the notch, so that the rails of the last row
# keep their spacing to its obstructions and reach the grid.
set row_keepout [expr {round(1.08 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $notch_box 1] - $row_keepout || [$box xMax] <= [lindex $notch_box 0] - $row_keepout} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([lindex $notch_box 0] - $row_keepout - [$box xMin]) / [$site getWidth]}]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
set blockage [odb::dbBlockage_create $block {*}$notch_box]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# SLICES
# Slices 0 to 2 stand north to south east of the spine, slice 3 east of slice 2.
# All four are R0, so their pins face west.
set slice_origins [list \
  [list $column_x $row0_y] [list $column_x $row1_y] [list $column_x $row2_y] [list $slice3_x $row2_y]]
foreach inst $slices origin $slice_origins {
  $inst setOrient R0
  $inst setLocation [expr {round([lindex $origin 0] * $dbu)}] [expr {round([lindex $origin 1] * $dbu)}]
  $inst setPlacementStatus FIRM
}

# CHANNELS
# Every net between the spine and slice 3 runs in the channels, since the
# slices block M1 to M6. Soft blockages keep the global placer's logic out of
# them and out of the strip above slice 3, and leave their rows to the
# repeaters and hold buffers that repair places later.
set channel_boxes [list \
  [list $column_x [expr {$row1_y + $slice_height}] $notch_x0 $row0_y] \
  [list $column_x [expr {$row2_y + $slice_height}] $slice3_x $row1_y] \
  [list $notch_x0 $row2_y $slice3_x $row1_y] \
  [list $slice3_x [expr {$row2_y + $slice_height}] $core_x1 $notch_y0]]
foreach box $channel_boxes {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# WEIGHT COPIES
# Each copy is found through the slice that its read data drives. The copies
# are MY, so their pins face the slices across the interface strip. They stack
# from the core's south edge in the order of slices 2, 3, 1 and 0, which puts
# slice 3's copy across the mouth of the channel between slices 1 and 2, and
# slice 0's copy is centred on its slice.
set copies [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set net [[$inst findITerm {rd_out[0]}] getNet]
  foreach iterm [$net getITerms] {
    set index [lsearch $slices [$iterm getInst]]
    if {$index >= 0} {
      dict set copies $index $inst
    }
  }
}
if {[dict size $copies] != 4} {
  error "expected a weight copy for each slice, found [dict size $copies]"
}
set copy_width 16.72
set copy_height 84.0
set copy_x [expr {$column_x - $interface_strip - $copy_width}]
set floor_y $core_y0
foreach index {2 3 1 0} target [list $core_y0 $core_y0 $core_y0 [expr {$row0_y + ($slice_height - $copy_height) / 2}]] {
  set inst [dict get $copies $index]
  set y [expr {ceil(max($floor_y, $target) / $track_y - 1e-6) * $track_y}]
  if {$y + $copy_height > $core_y1} {
    error "weight copies do not fit the spine's height"
  }
  $inst setOrient MY
  $inst setLocation [expr {round($copy_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set floor_y [expr {$y + $copy_height + $memory_gap}]
}

# OFFSET BANKS
# The banks stand back to back with the copies, pins facing the logic strip
# along the west edge, stacked around the middle of the spine where the
# address generator sits.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram7_256x34" ? [$inst getName] : [continue]}
}]]
set bank_width 8.93
set bank_height 42.0
set bank_x [expr {floor(($copy_x - $memory_gap - $bank_width) / $site_width) * $site_width}]
set stack_height [expr {[llength $banks] * $bank_height + ([llength $banks] - 1) * $memory_gap}]
set y [expr {round((($core_y0 + $core_y1) / 2 - $stack_height / 2) / $track_y) * $track_y}]
foreach name $banks {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($bank_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set y [expr {$y + $bank_height + $memory_gap}]
}

# TAPS AND HALOS
# The platform's tap script cuts rows around every macro and block by the halo.
# The top takes the slice's tap master, not its own first flavour's: with
# TAPCELL_ASAP7_75t_R here, sign-off's wells check at the top did not count the
# slices' TAPCELL_ASAP7_75t_L and reported 2,928 of their n-wells without a
# tap (run 17); with one master at both levels a copy of that GDS passed.
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl

# PINS
# AXI and partial sums on the west edge, the clock and reset between them in
# the middle of the spine. Load stream, ring and test on the south edge under
# the spine, since slice 2 blocks every layer but M7 further east. The north
# and east edges carry none, because most of their length is the notch's.
set ports [lmap term [$block getBTerms] {$term getName}]
set axi_ports [lsearch -all -inline $ports m_axi_*]
set psum_ports [lsearch -all -inline $ports psum_*]
set load_ports [lsearch -all -inline $ports load_*]
# The far slice's scan ports stand at the foot of the channel between slices 2
# and 3, which leads straight to its pins. From the spine's stretch of the
# edge they ran up to the channel mouth and back down, 420 um in all.
set far_scan_ports {scan_in[6] scan_in[7] scan_out[6] scan_out[7]}
set ring_test_ports [concat [lsearch -all -inline $ports ring_*] [lsearch -all -inline $ports scan_*] \
  [lsearch -all -inline $ports test_mode]]
set ring_test_ports [lmap name $ring_test_ports {expr {$name in $far_scan_ports ? [continue] : $name}}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set spine_x1 [expr {$column_x - $block_halo}]
set_io_pin_constraint -pin_names {clk rst_n} \
  -region left:[expr {$middle_y - 4}]-[expr {$middle_y + 4}]
# The read-address pins stand north of the offset banks, beside the open
# spine where the address queue is placed. Beside the banks, run 21 had
# m_axi_arready cross 120 um of the spine to its 141 loads in the queue.
set address_ports [lsearch -all -inline $axi_ports m_axi_ar*]
set banks_y1 [expr {[tcl::mathfunc::max {*}[lmap name $banks {[[$block findInst $name] getBBox] yMax}]] / double($dbu)}]
set_io_pin_constraint -pin_names $address_ports -region left:[expr {$banks_y1 + $macro_halo}]-$core_y1
set_io_pin_constraint -pin_names [lmap name $axi_ports {expr {$name in $address_ports ? [continue] : $name}}] \
  -region left:[expr {$middle_y + 4}]-[expr {$banks_y1 + $macro_halo}]
set_io_pin_constraint -pin_names $psum_ports -region left:$core_y0-[expr {$middle_y - 4}]
set_io_pin_constraint -pin_names $load_ports -region bottom:$core_x0-[expr {$core_x0 + 0.65 * ($spine_x1 - $core_x0)}]
set_io_pin_constraint -pin_names $ring_test_ports \
  -region bottom:[expr {$core_x0 + 0.65 * ($spine_x1 - $core_x0)}]-$spine_x1
set_io_pin_constraint -pin_names $far_scan_ports -region bottom:[expr {$notch_x0 + 2}]-[expr {$slice3_x - 2}]
place_pins -hor_layers $west_pin_layers -ver_layers $south_pin_layers \
  -exclude top:* -exclude right:* -min_distance 0.192

# REPORT
set handle [open $reports/floorplan.txt w]
puts $handle [format "die %.3f x %.3f um, core %.3f %.3f %.3f %.3f" $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1]
puts $handle [format "notch x >= %.3f, y >= %.3f, %.1f%% of the box" $notch_x0 $notch_y0 [expr {100 * $notch_share}]]
puts $handle [format "spine %.3f um, slice %.3f x %.3f um" [expr {$column_x - $core_x0}] $slice_width $slice_height]
foreach inst [concat $slices [dict values $copies] [lmap name $banks {$block findInst $name}]] {
  set box [$inst getBBox]
  puts $handle [format "%-40s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
report_design_area

write_db $build/2_floorplan.odb
