source [file join [file dirname [info script]] platform.tcl]
set scripts [file dirname [info script]]

proc log_step {name} {
  puts [format "step: %-24s %6.0f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
set stage_start [clock milliseconds]

# THRESHOLD-VOLTAGE SWAP ON A ROUTED DATABASE
# The last setup misses are mended by giving cells on the failing paths the
# fastest threshold voltage of the same cell, and the last hold misses by a
# slower one. The kit's three flavours of a
# cell differ only in their implant layers, so no cell moves and no wire
# changes: the routed database keeps its routes, and only the GDS is written
# again. A swap stays only where it raises its path's slack by 0.1 ps or
# more and leaves the hold slack through the cell above the hold floor. Run
# 19's late change kept -1.8 ps at one clock-gate enable after its route, on a
# path of RVT cells.
#
#   VT_INPUT          checkpoint read, with VT_INPUT.spef beside it
#   VT_OUTPUT         checkpoint written
#   VT_SETUP_MARGIN   ps, the slack aimed for (default 5)
#   VT_SLEW_MARGIN    percent under the slew limit at which a driver is swapped (default 2)
set vt_input $::env(VT_INPUT)
set vt_output $::env(VT_OUTPUT)
set setup_target [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 5.0}]
set hold_floor 2.0   ;# ps

read_db $build/$vt_input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $scripts/constraints.tcl
define_process_corner -ext_model_index 0 X
foreach spef_corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $spef_corner $build/$vt_input.spef
  } else {
    read_spef $build/$vt_input.spef
  }
}
# The SDC is read again with the parasitics in, as sign-off reads it, so
# that each port delay's reference pin is the register nearest the mean
# clock arrival of the extracted tree. With the pin chosen before the
# parasitics were read, run 26's top read -7.6 ps of hold at its inputs where
# sign-off read +1.3 ps, and that figure set the hold floor of the swaps below.
read_level_sdc

set setup_before [worst max]
hold_view 1
set hold_before [worst min]
hold_view 0
puts [format "vt swap: setup %.1f ps, hold %.1f ps before, target %.1f ps" $setup_before $hold_before $setup_target]

set fastest SL
proc faster_master {inst {registers 0}} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return ""
  }
  if {[regexp {^(DHL|DLL|ICG|TIE|FILL|DECAP|TAP)} $name]} {
    return ""
  }
  if {[regexp {^(SDF|DFF)} $name] != $registers} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [[ord::get_db] findMaster ${stem}$::fastest]
}
proc min_slack_through {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set value [get_property $pin slack_min]
      if {$value ne "" && $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

# One swap for setup, kept or undone
proc setup_swap {inst cell_name new endpoint_name hold_slack_proc} {
  if {$new eq "NULL" || $new eq ""} {
    return 0
  }
  set old [$inst getMaster]
  set slack_old [get_property [get_pins $endpoint_name] slack_max]
  $inst swapMaster $new
  set slack_new [get_property [get_pins $endpoint_name] slack_max]
  if {$slack_new > $slack_old + 0.1 && [$hold_slack_proc [get_cells $cell_name]] >= $::hold_limit} {
    lappend ::swapped [list [$inst getName] [$old getName] [$new getName] [format %.1f [expr {$slack_new - $slack_old}]]]
    return 1
  }
  $inst swapMaster $old
  return 0
}

# A swap changes the timing graph, which the path objects point into, so
# every path is read into names first: its endpoint and its cells.
proc path_cells {paths} {
  set work {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] > 0} {
        lappend cells [get_full_name $cell]
      }
    }
    lappend work [list [get_full_name [get_property $path endpoint]] [lsort -unique $cells]]
  }
  return $work
}

set swapped {}
set tried {}
set hold_limit [expr {min($hold_before, $hold_floor)}]
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_target]
  if {[llength $paths] == 0} {
    break
  }
  set work [path_cells $paths]
  set progress 0
  foreach item $work {
    lassign $item endpoint_name cell_names
    foreach cell_name $cell_names {
      set cell [get_cells $cell_name]
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $tried [$inst getName]]} {
        continue
      }
      dict set tried [$inst getName] 1
      if {[setup_swap $inst $cell_name [faster_master $inst] $endpoint_name min_slack_through]} {
        incr progress
      }
    }
  }
  puts [format "vt swap round %d: %d paths under %.1f ps, %d cells swapped, worst setup %.1f ps" \
    $round [llength $paths] $setup_target $progress [worst max]]
  if {$progress == 0} {
    break
  }
}

# REGISTERS
# Where the gates of a path are all of the fastest flavour already, its
# registers take it too: the launching one for its clock-to-output delay,
# the capturing one for its setup time. They come after the gates because a
# faster register also speeds its scan path into the next register of its
# chain, so each swap is judged for hold in the hold view, where the shift
# paths are timed, at every pin but the clock. Run 24's top kept -2.6 ps on a
# path of SLVT gates from u_collector.order_slice[0]_reg to
# u_collector.beyond[15]_reg, with RVT registers at both ends.
proc register_hold_slack {cell} {
  hold_view 1
  set slack 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  hold_view 0
  return $slack
}

# The paths are found again after each pass, since a swap can leave another
# start point the worst path to the same endpoint: run 26's top swapped
# u_axi.select_y[5]_reg on its one pass and left u_axi.select_y[6]_reg, and
# with it -4.5 ps at u_axi.product_high[21]_reg.
set registers_swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_target]
  set progress 0
  foreach item [path_cells $paths] {
    lassign $item endpoint_name cell_names
    foreach cell_name $cell_names {
      set inst [sta::sta_to_db_inst [get_cells $cell_name]]
      if {[setup_swap $inst $cell_name [faster_master $inst 1] $endpoint_name register_hold_slack]} {
        incr progress
      }
    }
  }
  incr registers_swapped $progress
  puts [format "vt swap registers round %d: %d paths under %.1f ps, %d registers swapped, worst setup %.1f ps" \
    $round [llength $paths] $setup_target $progress [worst max]]
  if {$progress == 0} {
    break
  }
}
log_step vt_swap_setup

# HOLD
# Hold misses left by the last route are mended the other way: cells on the
# failing paths, the launching register among them, take a slower flavour of
# the same cell (R, then L), judged in the hold view, where the setup slack
# through the cell stays at the target or at the worst setup slack left
# above, whichever is lower. Run 22's slice kept -1.8 ps on a scan path from
# one register's output straight into the next one's scan input.
set slower {SL {R L} L {R}}
proc slower_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt]} {
    return {}
  }
  if {[regexp {^(ICG|TIE|FILL|DECAP|TAP)} $name]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return {}
    }
  }
  return [lmap flavour [dict get $::slower $vt] {[ord::get_db] findMaster ${stem}$flavour}]
}
proc max_slack_through {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set value [get_property $pin slack_max]
      if {$value ne "" && $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

set setup_limit [expr {min($setup_target, [worst max])}]
set hold_swapped {}
set hold_tried {}
hold_view 1
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  set work [path_cells $paths]
  set progress 0
  foreach item $work {
    lassign $item endpoint_name cell_names
    foreach cell_name $cell_names {
      set cell [get_cells $cell_name]
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $hold_tried [$inst getName]]} {
        continue
      }
      dict set hold_tried [$inst getName] 1
      set old [$inst getMaster]
      foreach new [slower_masters $inst] {
        if {$new eq "NULL"} {
          continue
        }
        set slack_old [get_property [get_pins $endpoint_name] slack_min]
        $inst swapMaster $new
        set slack_new [get_property [get_pins $endpoint_name] slack_min]
        if {$slack_new > $slack_old + 0.1 && [max_slack_through [get_cells $cell_name]] >= $setup_limit} {
          lappend hold_swapped [list [$inst getName] [$old getName] [$new getName] [format %.1f [expr {$slack_new - $slack_old}]]]
          incr progress
          break
        }
        $inst swapMaster $old
      }
    }
  }
  puts [format "vt swap hold round %d: %d paths under 0 ps, %d cells swapped, worst hold %.1f ps" \
    $round [llength $paths] $progress [worst min]]
  if {$progress == 0} {
    break
  }
}
puts [format "vt swap: %d cells swapped for hold, worst hold %.1f ps" [llength $hold_swapped] [worst min]]
log_step vt_swap_hold

# SLEWS
# A pin within VT_SLEW_MARGIN percent of the slew limit takes its driver's
# fastest flavour, which has the same footprint and a stronger output stage.
# Run 22's top kept one RVT inverter on a slice's request bus at 322 ps of
# 320 after the third round's route. A swap stays where it lowers the net's
# worst slew, keeps the hold slack through the cell above the hold floor and
# leaves the worst setup slack no lower than it found it.
set slew_margin [expr {[info exists ::env(VT_SLEW_MARGIN)] ? $::env(VT_SLEW_MARGIN) : 2.0}]
with_output_to_variable slew_report { report_check_types -max_slew }
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $slew_report -> worst_pin slew_limit worst_slew]} {
  error "vt swap: no slew check in the report:\n$slew_report"
}
set slew_threshold [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
puts [format "vt swap: worst slew %.1f ps at %s, limit %.1f ps, threshold %.1f ps" $worst_slew $worst_pin $slew_limit $slew_threshold]

proc net_slew {net} {
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  return $slew
}

set slew_swapped {}
set slew_nets {}
foreach pin [get_pins */*] {
  set value [get_property $pin slew_max]
  if {$value ne "" && $value > $slew_threshold} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0} {
      dict set slew_nets [get_full_name $net] 1
    }
  }
}
foreach net_name [dict keys $slew_nets] {
  set net [get_nets $net_name]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell_name [get_full_name [get_cells -of_objects $driver]]
    set inst [sta::sta_to_db_inst [get_cells $cell_name]]
    set new [faster_master $inst]
    if {$new eq "NULL" || $new eq ""} {
      puts "vt swap: $net_name at [format %.1f [net_slew $net]] ps, driver $cell_name has no faster flavour"
      continue
    }
    set old [$inst getMaster]
    set slew_old [net_slew $net]
    set setup_old [worst max]
    $inst swapMaster $new
    set slew_new [net_slew $net]
    set setup_new [worst max]
    if {$slew_new < $slew_old && [min_slack_through [get_cells $cell_name]] >= $hold_limit
        && $setup_new >= min($setup_old, $setup_target)} {
      lappend slew_swapped [list $cell_name [$old getName] [$new getName] [format %.1f $slew_old] [format %.1f $slew_new]]
    } else {
      $inst swapMaster $old
    }
  }
}
set hold_after [worst min]
hold_view 0
set setup_after [worst max]
puts [format "vt swap: %d cells swapped for setup, %d for hold and %d for slew, setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
  [llength $swapped] [llength $hold_swapped] [llength $slew_swapped] $setup_after $setup_before $hold_after $hold_before]
log_step vt_swap_slew

set handle [open $reports/${vt_output}_swaps.txt w]
puts $handle [format "setup %.1f ps (was %.1f), hold %.1f ps (was %.1f), target %.1f ps" \
  $setup_after $setup_before $hold_after $hold_before $setup_target]
puts $handle "cells swapped for setup: [llength $swapped] (instance, master before, master after, slack gained in ps)"
foreach item $swapped {
  puts $handle "  $item"
}
puts $handle "cells swapped for hold: [llength $hold_swapped]"
foreach item $hold_swapped {
  puts $handle "  $item"
}
puts $handle "cells swapped for slew: [llength $slew_swapped] (instance, master before, master after, net slew before and after in ps)"
foreach item $slew_swapped {
  puts $handle "  $item"
}
close $handle

write_db $build/$vt_output.odb
file copy -force $build/$vt_input.spef $build/$vt_output.spef
