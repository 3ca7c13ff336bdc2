# CHANNEL REPEATERS
# The slice beyond the notch is reached only through the channel between the
# second and third slices of the column and the channel down its west edge.
# The placer's wire estimate runs straight over the slice in between, so
# repair put its repeaters where no route goes, and at global route the fill
# bus reached the far slice 350 ps late. Each net to or from the far slice gets
# repeaters at the mouth of the first channel, halfway along it and at its
# corner. They are added before global placement and held there during it, so
# that the logic on these nets is drawn to the mouth, not toward the far slice. Repair may size them, and buffer removal is left out of the top's
# timing repair so that it can't take them out again.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend blocks $inst
  }
}
set far [lindex [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $blocks] end]
set far_box [$far getBBox]

# The column slice beside the far one, and the column slice above that.
set beside ""
set above ""
foreach inst $blocks {
  set box [$inst getBBox]
  if {$inst eq $far} {
    continue
  }
  if {[$box yMin] == [$far_box yMin]} {
    set beside $inst
  }
}
set beside_box [$beside getBBox]
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$box xMin] == [$beside_box xMin] && [$box yMin] > [$beside_box yMax] &&
      ($above eq "" || [$box yMin] < [[$above getBBox] yMin])} {
    set above $inst
  }
}

set channel_y [expr {([$beside_box yMax] + [[$above getBBox] yMin]) / 2}]
set corner_x [expr {([$beside_box xMax] + [$far_box xMin]) / 2}]
set mouth_x [expr {[$beside_box xMin] - 1000}]
set middle_x [expr {($mouth_x + $corner_x) / 2}]
set points [list [list $mouth_x $channel_y] [list $middle_x $channel_y] [list $corner_x $channel_y]]
puts [format "channel repeaters for [$far getName]: channel at y %.2f um, corner at x %.2f um" \
  [expr {$channel_y / 1000.0}] [expr {$corner_x / 1000.0}]]

set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$primary]
set repeater_count 0
set channel_repeaters {}
proc channel_repeater {net location} {
  global block repeater_master repeater_count
  set buffer [odb::dbInst_create $block $repeater_master channel_repeater_$repeater_count]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus FIRM
  lappend ::channel_repeaters $buffer
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block channel_net_$repeater_count]
  [$buffer findITerm Y] connect $output
  incr repeater_count
  return $output
}

set nets 0
foreach iterm [$far getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] eq $clock_port} {
    continue
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[llength [lsearch -all -inline -regexp $ports {^scan_(in|out)}]] > 0} {
    # The far slice's scan ports stand at the foot of its own channel.
    continue
  }
  if {[$iterm isInputSignal]} {
    # Into the far slice: its pin moves to the end of a chain that starts at
    # the mouth, and the net's other loads stay where they are.
    $iterm disconnect
    set tail $net
    foreach point $points {
      set tail [channel_repeater $tail $point]
    }
    $iterm connect $tail
    incr nets
  } elseif {[$iterm isOutputSignal]} {
    # Out of the far slice: every load moves behind a chain that runs from
    # the corner back to the mouth.
    set distant [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $distant] == 0} {
      continue
    }
    set tail $net
    foreach point [lreverse $points] {
      set tail [channel_repeater $tail $point]
    }
    foreach load $distant {
      $load disconnect
      $load connect $tail
    }
    incr nets
  }
}
puts "channel repeaters: $repeater_count on $nets nets"

# SLICE 3 RELAYS
# The register stage on slice 3's request and fill buses stands at the mouth
# of the channel, so that the far half of each path starts at the first
# repeater. Its cells are held in a region just inside the mouth, clear of the
# slices' halos.
set relay_cells {}
foreach inst [$block getInsts] {
  if {[string match u_slice3_*_relay.* [$inst getName]] || [$inst getName] eq "relay_rst_n_reg"} {
    lappend relay_cells $inst
  }
}
if {[llength $relay_cells] == 0} {
  error "no cells of slice 3's relays found"
}
set dbu [$block getDbUnitsPerMicron]
set relay_length 30.0               ;# um along the channel
set relay_region [odb::dbRegion_create $block slice3_relays]
odb::dbBox_create $relay_region [$beside_box xMin] [expr {[$beside_box yMax] + round($block_halo * $dbu)}] \
  [expr {[$beside_box xMin] + round($relay_length * $dbu)}] [expr {[[$above getBBox] yMin] - round($block_halo * $dbu)}]
$relay_region setRegionType INCLUSIVE
foreach inst $relay_cells {
  $relay_region addInst $inst
}
puts [format "slice 3 relays: %d cells in a region %.1f um along the channel from its mouth" [llength $relay_cells] $relay_length]
