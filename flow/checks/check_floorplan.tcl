set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(LEVEL)
source $::env(CONFIG)
source $root/flow/checks/floorplan_targets.tcl
if {![dict exists $targets $level]} {
  puts "FAIL targets: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# A check that cannot be evaluated fails with the reason.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "not evaluated: $message"
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# Follow a net through buffers and inverters to the pins that it finally
# reaches. Each sink is a pair: iterm or bterm, and the term.
proc net_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks [list iterm $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list bterm $bterm]
      }
    }
  }
  return $sinks
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Fill cells are left out of the cell count, so that a routed database is
# judged like a placed one.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]

# NOTCH
# The notch is the union of the routing obstructions at the level, but for
# the strips of at most 1 um along the die's edges, which are the slice's edge
# band.
set band_strips {}
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set on_edge [expr {[$box xMin] == [$die xMin] || [$box yMin] == [$die yMin] || \
    [$box xMax] == [$die xMax] || [$box yMax] == [$die yMax]}]
  if {$on_edge && min([$box getDX], [$box getDY]) <= $dbu} {
    lappend band_strips $obstruction
    continue
  }
  if {$notch eq ""} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $notch x0 y0 x1 y1
    set notch [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}

# UTILISATION
check utilisation {
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set row_share [expr {$cell_area / $row_area}]
  set ok [expr {$row_share <= [dict get $target max_row_utilisation]}]
  set detail [format "cells %.0f um2 on %.0f um2 of rows, %.1f%% (at most %.0f%%)" [expr {$cell_area / $dbu / $dbu}] \
    [expr {$row_area / $dbu / $dbu}] [expr {100 * $row_share}] [expr {100 * [dict get $target max_row_utilisation]}]]
  set start [dict get $target start_utilisation]
  if {$start ne ""} {
    set ok [expr {$ok && abs($utilisation - $start) < 1e-6}]
    append detail [format ", flow starts at %.0f%% (target %.0f%%)" [expr {100 * $utilisation}] [expr {100 * $start}]]
  }
  set aspect [dict get $target aspect_ratio]
  if {$aspect ne ""} {
    set measured [expr {double([$core dx]) / [$core dy]}]
    set ok [expr {$ok && abs($measured / $aspect - 1) <= 0.01}]
    append detail [format ", core %.3f:1 (target %.2f:1)" $measured $aspect]
  }
  verdict utilisation $ok $detail
}

# KEEP-OUTS
check halos {
  set intruders {}
  foreach macro $macros {
    set halo [expr {round(([[$macro getMaster] getName] eq "dce_slice" && [info exists block_halo] ? $block_halo : $macro_halo) * $dbu)}]
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
  verdict halos [expr {[llength $intruders] == 0}] \
    "[llength $macros] macros, [llength $intruders] cells in a halo [lrange $intruders 0 2]"
}

check notch {
  set share [dict get $target notch_share]
  if {$share eq ""} {
    if {$notch ne ""} {
      verdict notch 0 "obstructions found at a level without a notch"
    } else {
      puts [format "%-4s %-20s %s" N/A notch "no notch at this level"]
    }
  } else {
    if {$notch eq ""} {
      error "no notch obstructions"
    }
    lassign $notch x0 y0 x1 y1
    set fraction [expr {double($x1 - $x0) * ($y1 - $y0) / ([$die dx] * double([$die dy]))}]
    set problems {}
    if {$x1 != [$die xMax] || $y1 != [$die yMax]} {
      lappend problems "not at the northeast corner"
    }
    if {$fraction < [lindex $share 0] || $fraction > [lindex $share 1]} {
      lappend problems "share out of range"
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
        lappend covered [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
        lappend problems "[$layer getName] open"
      }
    }
    set hard 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 && ![$blockage isSoft]} {
        set hard 1
      }
    }
    if {!$hard} {
      lappend problems "no hard placement blockage"
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box yMax] > $y0} {
        lappend problems "[$inst getName] inside"
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $x0 && [$box yMax] > $y0} {
        lappend problems "row [$row getName] inside"
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] > $x0 && [$box yMax] > $y0} {
            lappend problems "[$net getName] wire inside"
            break
          }
        }
      }
    }
    verdict notch [expr {[llength $problems] == 0}] [format "x >= %.3f, y >= %.3f um, %.1f%% of the box %s" \
      [um $x0] [um $y0] [expr {100 * $fraction}] [lrange $problems 0 4]]
  }
}

# PIN SIDES
check edge_band {
  if {[llength $band_strips] == 0} {
    puts [format "%-4s %-20s %s" N/A edge_band "no edge band at this level"]
  } else {
    set edges {}
    foreach strip $band_strips {
      set box [$strip getBBox]
      set layer [$box getTechLayer]
      foreach {edge touches} [list west [expr {[$box xMin] == [$die xMin] && [$box getDX] < [$box getDY]}] \
          east [expr {[$box xMax] == [$die xMax] && [$box getDX] < [$box getDY]}] \
          south [expr {[$box yMin] == [$die yMin] && [$box getDY] < [$box getDX]}] \
          north [expr {[$box yMax] == [$die yMax] && [$box getDY] < [$box getDX]}]] {
        if {$touches} {
          dict lappend edges $edge [$layer getName]
        }
      }
    }
    set detail [join [lmap edge {west east south north} {
      string cat $edge " " [expr {[dict exists $edges $edge] ? [join [lsort -unique [dict get $edges $edge]] ,] : "none"}]
    }] "; "]
    verdict edge_band [expr {[dict size $edges] == 4}] $detail
  }
}

check pin_sides {
  set wrong {}
  set counts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern wanted} [dict get $target pin_sides] {
      if {[string match $pattern $name]} {
        set side $wanted
        break
      }
    }
    if {$side eq ""} {
      lappend wrong "$name has no side"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach pin $pins {
      set box [$pin getBBox]
      set found [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box yMin] == [$die yMin]}]
      if {!$found} {
        lappend wrong "$name not on the $side edge"
      }
      if {$notch ne ""} {
        lassign $notch x0 y0 x1 y1
        if {([$box yMax] == [$die yMax] && [$box xMax] > $x0) || ([$box xMax] == [$die xMax] && [$box yMax] > $y0)} {
          lappend wrong "$name on a notch edge"
        }
      }
    }
    dict incr counts $side
  }
  verdict pin_sides [expr {[llength $wrong] == 0}] "$counts [lrange $wrong 0 4]"
}

# MACRO ORIENTATION
check orientation {
  set wrong {}
  set counts {}
  set rules [dict get $target orientations]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {![dict exists $rules $master]} {
      lappend wrong "$master has no rule"
      continue
    }
    if {[$inst getOrient] ni [dict get $rules $master]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] not fixed"
    }
    dict incr counts "$master [$inst getOrient]"
  }

  # Facing pairs: each MY macro has an R0 twin east of it at the same height,
  # their pin edges across one channel.
  foreach master [dict get $target facing_pairs] {
    set lefts {}
    set rights {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      if {[$inst getOrient] eq "MY"} {
        lappend lefts [$inst getBBox]
      } else {
        lappend rights [$inst getBBox]
      }
    }
    if {[llength $lefts] != [llength $rights]} {
      lappend wrong "$master: [llength $lefts] MY against [llength $rights] R0"
    }
    foreach left $lefts {
      set paired 0
      foreach right $rights {
        if {[$right yMin] == [$left yMin] && [$right xMin] > [$left xMax]} {
          set paired 1
        }
      }
      if {!$paired} {
        lappend wrong "$master MY at [um [$left xMin]] has no R0 twin"
      }
    }
  }
  verdict orientation [expr {[llength $wrong] == 0}] "$counts [lrange $wrong 0 4]"
}

# CHANNELS
check channels {
  set limit [dict get $target max_channel]
  if {$limit eq ""} {
    puts [format "%-4s %-20s %s" N/A channels "one partition at this level"]
  } else {
    set slices [lmap inst $macros {expr {[[$inst getMaster] getName] eq "dce_slice" ? $inst : [continue]}}]
    set widths {}
    set wrong {}
    foreach a $slices {
      foreach b $slices {
        if {[$a getName] >= [$b getName]} {
          continue
        }
        set boxa [$a getBBox]
        set boxb [$b getBBox]
        set overlap_x [expr {min([$boxa xMax], [$boxb xMax]) - max([$boxa xMin], [$boxb xMin])}]
        set overlap_y [expr {min([$boxa yMax], [$boxb yMax]) - max([$boxa yMin], [$boxb yMin])}]
        if {$overlap_x > 0} {
          set gap [expr {max([$boxa yMin], [$boxb yMin]) - min([$boxa yMax], [$boxb yMax])}]
          set between [list [expr {max([$boxa xMin], [$boxb xMin])}] [expr {min([$boxa yMax], [$boxb yMax])}] \
            [expr {min([$boxa xMax], [$boxb xMax])}] [expr {max([$boxa yMin], [$boxb yMin])}]]
        } elseif {$overlap_y > 0} {
          set gap [expr {max([$boxa xMin], [$boxb xMin]) - min([$boxa xMax], [$boxb xMax])}]
          set between [list [expr {min([$boxa xMax], [$boxb xMax])}] [expr {max([$boxa yMin], [$boxb yMin])}] \
            [expr {max([$boxa xMin], [$boxb xMin])}] [expr {min([$boxa yMax], [$boxb yMax])}]]
        } else {
          continue
        }
        set blocked 0
        foreach c $slices {
          set boxc [$c getBBox]
          lassign $between x0 y0 x1 y1
          if {$c ne $a && $c ne $b && [$boxc xMax] > $x0 && [$boxc xMin] < $x1 && [$boxc yMax] > $y0 && [$boxc yMin] < $y1} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        lappend widths [format "%s-%s %.3f" [$a getName] [$b getName] [um $gap]]
        if {[um $gap] > $limit || $gap < 0} {
          lappend wrong [format "%s-%s %.3f um" [$a getName] [$b getName] [um $gap]]
        }
      }
    }
    if {[llength $widths] < [llength $slices] - 1} {
      lappend wrong "only [llength $widths] channels between [llength $slices] slices"
    }
    verdict channels [expr {[llength $wrong] == 0}] "[join $widths {, }] (at most $limit um) $wrong"
  }
}

# SCAN CHAINS
check scan_chains {
  set wanted [dict get $target chains]
  set configured [concat {*}$scan_chains]
  if {$configured ne $wanted} {
    error "the flow's chains {$configured} differ from the target {$wanted}"
  }
  set scan_flops {}
  set plain_flops {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set scan_flops [$inst getName] 1
    } elseif {[regexp {^DFF} $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  set problems {}
  foreach name $plain_flops {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend problems "$name not a scan flop"
    }
  }

  set scan_enable [$block findNet scan_en]
  set enabled {}
  foreach sink [net_sinks $scan_enable] {
    lassign $sink kind term
    if {$kind eq "iterm"} {
      dict set enabled [[$term getInst] getName] 1
    }
  }
  foreach inst $cells {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && ![dict exists $enabled [$inst getName]]} {
      lappend problems "[$inst getName] SE not on scan_en"
    }
  }

  set chained 0
  set summary {}
  set bound [dict size $scan_flops]
  foreach {index clock} $wanted {
    set port [$block findBTerm "scan_in\[$index\]"]
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || $out eq "NULL"} {
      lappend problems "no scan_in or scan_out $index"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set ended 0
    while {$length <= $bound} {
      set sinks [net_sinks $net]
      set next ""
      foreach sink $sinks {
        lassign $sink kind term
        if {$kind eq "bterm" && [$term getName] eq "scan_out\[$index\]"} {
          set ended 1
        } elseif {$kind eq "iterm" && [[$term getMTerm] getName] eq "SI"} {
          set next [$term getInst]
        }
      }
      if {$ended || $next eq ""} {
        break
      }
      dict unset scan_flops [$next getName]
      dict set clocks [clock_root [$next findITerm CLK]] 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      lappend problems "chain $index breaks after $length flops"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      lappend problems "chain $index on clocks [dict keys $clocks], not $clock"
    }
    incr chained $length
    lappend summary "$index:$clock:$length"
  }
  if {[dict size $scan_flops]} {
    lappend problems "[dict size $scan_flops] scan flops on no chain, first [lindex [dict keys $scan_flops] 0]"
  }

  # Chains of hardened blocks pass from a scan_in port to a block's scan pin,
  # and from the block's scan_out pin to the scan_out port of the same index.
  set passed 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || $index in [dict keys $wanted]} {
      continue
    }
    set reached {}
    foreach sink [net_sinks [$bterm getNet]] {
      lassign $sink kind term
      if {$kind ne "iterm" || ![[[$term getInst] getMaster] isBlock]} {
        continue
      }
      set partner [string map {scan_in scan_out} [[$term getMTerm] getName]]
      foreach out [net_sinks [[[$term getInst] findITerm $partner] getNet]] {
        lassign $out out_kind out_term
        if {$out_kind eq "bterm" && [$out_term getName] eq "scan_out\[$index\]"} {
          set reached 1
        }
      }
    }
    if {$reached eq ""} {
      lappend problems "chain $index does not pass through a block"
    } else {
      incr passed
    }
  }
  verdict scan_chains [expr {[llength $problems] == 0}] \
    "chains [join $summary { }], $chained flops, [llength $plain_flops] synchronizer stages outside, $passed through blocks [lrange $problems 0 3]"
}

# ROUTING LAYERS
check routing_layers {
  set limits [open $root/signoff/$level.limits.toml]
  set text [read $limits]
  close $limits
  if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer] || \
      ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> supply_layer]} {
    error "no [routing] layers in signoff/$level.limits.toml"
  }
  set problems {}
  if {$max_routing_layer ne $top_layer} {
    lappend problems "flow routes to $max_routing_layer"
  }
  set pin_layer_settings {}
  foreach setting {pin_layers west_pin_layers south_pin_layers} {
    if {[info exists $setting]} {
      lappend pin_layer_settings {*}[set $setting]
    }
  }
  foreach layer $pin_layer_settings {
    if {[layer_level $layer] > [layer_level $top_layer]} {
      lappend problems "pin layer $layer in the settings"
    }
  }
  set top_level [layer_level $top_layer]
  set supply_level [layer_level $supply_layer]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level_limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
        if {[[$box getTechLayer] getRoutingLevel] > $level_limit} {
          lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  # Signal wires above the top layer are sign-off's routing check, so only
  # the settings, the pins and the supply straps are held here.
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          lappend problems "[$net getName] strap on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
  verdict routing_layers [expr {[llength $problems] == 0}] \
    "signals to $top_layer, supplies to $supply_layer [lrange $problems 0 4]"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
