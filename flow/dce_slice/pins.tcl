# PIN PLACEMENT
# Every signal pin is on the west edge, north to south in the order of the data
# flow: requests, weights, clock and reset near the middle of the edge, misses,
# fills, partial sums, control and test. Pins alternate between M4 and M6, the
# two horizontal layers that a channel at the top reaches without a via to M7.
set pin_groups {req_* wgt_* {clk rst_n} miss_* fill_* psum_* ctl_* {scan_en test_mode scan_in* scan_out*}}
set group_gap 2.0

set ordered {}
set group_starts {}
foreach group $pin_groups {
  lappend group_starts [llength $ordered]
  foreach pattern $group {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0 && [$bterm getSigType] eq "SIGNAL"} {
        lappend names $name
      }
    }
    lappend ordered {*}[lsort -dictionary $names]
  }
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_count
  }
}
if {[llength $ordered] != $signal_count} {
  error "pin groups cover [llength $ordered] of $signal_count signal pins"
}

set span_top [expr {$core_margin + $core_height - 1.0}]
set span_bottom [expr {$core_margin + 1.0}]
set step [expr {($span_top - $span_bottom - $group_gap * ([llength $pin_groups] - 1)) / ([llength $ordered] - 1)}]
if {$step < 0.2} {
  error [format "west edge too short for %d pins: %.3f um a pin" [llength $ordered] $step]
}

set layer_tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set y $span_top
set index 0
foreach name $ordered {
  if {$index > 0 && [lsearch -exact $group_starts $index] >= 0} {
    set y [expr {$y - $group_gap}]
  }
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  lassign [dict get $layer_tracks $layer] offset pitch width
  set track_y [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]
  place_pin -pin_name $name -layer $layer -location [list 0 $track_y] -pin_size [list 0.24 $width] -force_to_die_boundary
  set y [expr {$y - $step}]
  incr index
}
puts [format "pins: %d on the west edge, %.3f um apart" [llength $ordered] $step]

# EDGE BAND
# The slice keeps its own wires out of a band along its edges, on the layers
# that run beside each edge (M2, M4 and M6 along the north and south edges,
# M1, M3 and M5 along the east and west edges), so that the top's wires in the
# channels never run closer than the band to a slice wire. The blockages also
# make the abstract's cover obstruction the whole die on each layer, whatever
# the routes, so that the top routes on one abstract from placement to
# sign-off (run 17's abstract moved 14 nm between the placed and routed slice,
# and the top's new route left 46 violations against the slices' edges).
# Blocking every layer in the band took the vertical capacity of the gcells
# along the south edge, below the line macros, and global route overflowed.
set edge_band 0.5                   ;# um
set band [expr {round($edge_band * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set tech [[ord::get_db] getTech]
foreach layer_name {M2 M4 M6} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer 0 [expr {$die_y1 - $band}] $die_x1 $die_y1
  odb::dbObstruction_create $block $layer 0 0 $die_x1 $band
}
foreach layer_name {M1 M3 M5} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer 0 0 $band $die_y1
  odb::dbObstruction_create $block $layer [expr {$die_x1 - $band}] 0 $die_x1 $die_y1
}
puts "edge band: $edge_band um, M2, M4 and M6 along the north and south edges, M1, M3 and M5 along the east and west edges"
