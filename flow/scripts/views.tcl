source [file join [file dirname [info script]] platform.tcl]

set view_odb [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : "$build/4_place.odb"}]
read_db $view_odb

# The timing model is written without the SDC's driving cells, which
# write_timing_model would fold into every arc.
set ::SIGNOFF_MODE func
set ::timing_model_view 1
set stage [file rootname [file tail $view_odb]]
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_sdc $::env(SDC)

# PARASITICS
# A routed level is extracted with the kit's rules. A placed one, used by the
# top before the slice is routed, has wire estimates.
if {$stage eq "7_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${top}_$corner.spef
  read_spef $build/${top}_$corner.spef
} else {
  source $platform/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef

  # NOTCH
  # The cover obstruction spans the bounding box, which at an L-shaped level
  # would close the notch that the chip needs for its own block. Each cover
  # rectangle is split into the two arms of the L. The notch is the union of
  # the level's routing obstructions but for the edge band's strips.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {min([$box getDX], [$box getDY]) > $dbu} {
      set notch_x [expr {min($notch_x, [$box xMin])}]
      set notch_y [expr {min($notch_y, [$box yMin])}]
    }
  }
  if {$notch_x < [$die xMax] && $notch_y < [$die yMax]} {
    set width [format %g [expr {[$die xMax] / double($dbu)}]]
    set height [format %g [expr {[$die yMax] / double($dbu)}]]
    set arm_x [format %g [expr {$notch_x / double($dbu)}]]
    set arm_y [format %g [expr {$notch_y / double($dbu)}]]
    set channel [open $build/$top.lef]
    set text [read $channel]
    close $channel
    set cover "RECT  0 0 $width $height ;"
    if {[string first $cover $text] < 0} {
      error "views: no cover obstruction \"$cover\" in $build/$top.lef"
    }
    set text [string map [list $cover "RECT  0 0 $width $arm_y ;\n     RECT  0 $arm_y $arm_x $height ;"] $text]
    set channel [open $build/$top.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "views: cover obstructions split around the notch at x >= $arm_x, y >= $arm_y um"
  }

  # CLOCK INSERTION
  # The mean arrival at the registers after the clock pin, with no driving
  # cell, is what the top's tree must allow for ahead of its own registers.
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register clock pins with an arrival in clk"
  }
  set insertion [open $build/${top}_insertion.txt w]
  puts $insertion [format "%.1f" [expr {$sum / $count}]]
  close $insertion
  puts [format "clock insertion: %.1f ps mean over %d register clock pins" [expr {$sum / $count}] $count]
}
