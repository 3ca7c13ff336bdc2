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
# The loads move to the end of a chain of repeaters at the points, in order.
proc behind_chain {net loads points} {
  set tail $net
  foreach point $points {
    set tail [channel_repeater $tail $point]
  }
  foreach load $loads {
    $load disconnect
    $load connect $tail
  }
}

# SLICE 3 RELAYS
# The register stage on slice 3's request and fill buses stands beside the
# slice's own pins, so that slice 3's fill_ready reaches the relay's 132 data
# enables at once, and the relay's registered outputs feed the pins directly.
# The buses then cross the channel between the generator or the AXI master and
# the relay's input registers, with a whole cycle for it. The registers are
# put in rows in the channel beside the pins and held there, as the repeaters
# are, during global placement: run 18 put them in a region without a group,
# which the placer ignored (they landed in the west column, 190 um from slice
# 3), and a region with a group stopped the placer (GPL-0304), which counts
# every fixed macro against a region's free area.
# Synthesis names each relay's output registers after the nets that they
# drive (slice3_req_sample, slice3_req_valid, slice3_fill_valid).
set relay_patterns {u_slice3_*_relay.* slice3_req_*_reg slice3_fill_*_reg relay_rst_n_reg}
set relay_cells {}
foreach inst [$block getInsts] {
  foreach pattern $relay_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend relay_cells $inst
      break
    }
  }
}
if {[llength $relay_cells] == 0} {
  error "no cells of slice 3's relays found"
}
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($block_halo * $dbu)}]
proc pin_span {inst pattern} {
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      if {$low eq "" || $y < $low} {
        set low $y
      }
      if {$high eq "" || $y > $high} {
        set high $y
      }
    }
  }
  if {$low eq ""} {
    error "no pins $pattern on [$inst getName]"
  }
  return [list $low $high]
}

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc on_grid {value origin step} {
  expr {$origin + (($value - $origin + $step - 1) / $step) * $step}
}
set relay_x_low [on_grid [expr {[$beside_box xMax] + $halo}] [$core xMin] $site_width]
set relay_x_high [expr {[$far_box xMin] - $halo}]
set relay_margin [expr {round(6.0 * $dbu)}]      ;# beyond the pins' span, for the relay's gates
foreach {relay pattern} {request req_* fill fill_*} {
  set cells {}
  foreach inst $relay_cells {
    set name [$inst getName]
    if {[string match u_slice3_${relay}_relay.* $name] || [string match slice3_${relay}_* $name] ||
        ($relay eq "fill" && $name eq "relay_rst_n_reg") || ($relay eq "request" && [string match slice3_req_* $name])} {
      lappend cells $inst
    }
  }
  lassign [pin_span $far $pattern] low high
  set low [on_grid [expr {max([$far_box yMin] + $halo, $low - $relay_margin)}] [$core yMin] $row_height]
  set high [expr {min([$far_box yMax] + $relay_margin, $high + $relay_margin)}]

  # The channel's soft blockage is cut around the relay's rows, so that the
  # placer can put the relay's gates beside its registers.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || [$box xMax] <= $relay_x_low || [$box xMin] >= $relay_x_high ||
        [$box yMax] <= $low || [$box yMin] >= $high} {
      continue
    }
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] $low] [list [$box xMin] $high [$box xMax] [$box yMax]]]
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$y1 > $y0} {
        [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
      }
    }
  }

  # Registers in every other row, bit by bit from the south, with the rows
  # between them left to the gates.
  set x $relay_x_low
  set y $low
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $cells] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $relay_x_high} {
      set x $relay_x_low
      incr y [expr {2 * $row_height}]
    }
    if {$y + $row_height > $high} {
      error "slice 3 $relay relay: [llength $cells] registers do not fit beside its pins"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend channel_repeaters $inst
    incr x [expr {$width + 2 * $site_width}]
  }
  puts [format "slice 3 %s relay: %d registers beside its pins, y %.1f to %.1f um" $relay [llength $cells] \
    [expr {$low / 1000.0}] [expr {$y / 1000.0 + 0.27}]]
}

# Slice 3 and its relays are one group for the repeaters: a net between the
# group and the rest of the top gets a chain, a net inside it none.
# The relays' multiplexers and enables join the group too, so that no chain
# is put inside a relay: a gate within six levels of a group output whose
# loads are all in the group.
set far_group [concat [list $far] $relay_cells]
set in_group {}
foreach inst $far_group {
  dict set in_group [$inst getName] 1
}
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend loads port
      }
    }
  }
  return $loads
}
set near {}
set frontier $far_group
for {set level 0} {$level < 6} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach load [output_loads $inst] {
      if {$load eq "port"} {
        continue
      }
      set gate [$load getInst]
      set master [$gate getMaster]
      if {[dict exists $in_group [$gate getName]] || [dict exists $near [$gate getName]] ||
          [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set near [$gate getName] $gate
      lappend next $gate
    }
  }
  set frontier $next
}
set added 1
while {$added} {
  set added 0
  dict for {name gate} $near {
    if {[dict exists $in_group $name]} {
      continue
    }
    set loads [output_loads $gate]
    set inside [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {$load eq "port" || ![dict exists $in_group [[$load getInst] getName]]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      dict set in_group $name 1
      lappend far_group $gate
      set added 1
    }
  }
}
puts "slice 3 group: [llength $relay_cells] relay registers, [expr {[llength $far_group] - [llength $relay_cells] - 1}] relay gates"
set nets 0
set seen {}
foreach inst $far_group {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] eq $clock_port} {
      continue
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      # The test pins' loads in the group go behind a chain as an input's
      # would: left to repair, their branches ran along the die's south edge
      # under the slice in between, where no row holds a repeater (run 20:
      # 179 um to slice 3's scan_en and test_mode, 351 and 579 ps of slew at
      # SS). The slice's own scan ports are left to repair.
      if {[lsearch -exact {scan_en test_mode} [[lindex [$net getBTerms] 0] getName]] >= 0} {
        set group_loads {}
        foreach pin [$net getITerms] {
          if {[dict exists $in_group [[$pin getInst] getName]] && [$pin isInputSignal]} {
            lappend group_loads $pin
          }
        }
        if {[llength $group_loads]} {
          behind_chain $net $group_loads $points
          incr nets
        }
      }
      continue
    }
    set driver ""
    set group_loads {}
    set other_loads {}
    foreach pin [$net getITerms] {
      set member [dict exists $in_group [[$pin getInst] getName]]
      if {[$pin isOutputSignal]} {
        set driver $pin
        set driver_inside $member
      } elseif {$member} {
        lappend group_loads $pin
      } else {
        lappend other_loads $pin
      }
    }
    if {$driver eq "" || [string match channel_repeater_* [[$driver getInst] getName]]} {
      continue
    }
    if {!$driver_inside && [llength $group_loads] > 0} {
      # Into the group: its loads move to the end of a chain that starts at the
      # mouth, and the net's other loads stay where they are.
      behind_chain $net $group_loads $points
      incr nets
    } elseif {$driver_inside && [llength $other_loads] > 0} {
      # Out of the group: every load outside it moves behind a chain that runs
      # from the corner back to the mouth.
      behind_chain $net $other_loads [lreverse $points]
      incr nets
    }
  }
}
puts "channel repeaters: $repeater_count on $nets nets"

