source [file join [file dirname [info script]] platform.tcl]
set scripts [file dirname [info script]]
set level_dir [file dirname $::env(CONFIG)]

proc log_step {name} {
  puts [format "step: %-24s %6.0f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
set stage_start [clock milliseconds]

read_db $build/3_pdn.odb
set block [ord::get_db_block]

source $scripts/constraints.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
# Timing drives the net weights only: the placer's own buffering is dropped,
# so that repair_design below makes every netlist change of this stage. One
# reweighting pass took half the time of the default two and lost no slack
# after repair.
if {[file exists $level_dir/channels.tcl]} {
  source $level_dir/channels.tcl
}
global_placement -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {40} \
  -density $place_density -pad_left 1 -pad_right 1


# PULLED REGISTERS
# A level may name register groups (pull_registers, patterns of instance
# names) that global placement leaves beside the logic that feeds them,
# though a deep cone runs from them to registers far away. Each group is
# moved to the median of the registers that its outputs reach through logic,
# held there, and the placement is run once more, so that its cone is placed
# between it and those registers rather than along a long wire in its middle.
# An entry may instead pair a pattern with a pattern of ports ({registers
# ports}), whose registers then go beside the median of those ports' pins, or
# with -sources, whose registers then go between the registers that reach
# them. A third element gives the group's columns (eight by default). Each
# group takes the nearest rows clear of every macro's halo and of the groups
# before it.
if {[info exists pull_registers]} {
  # Registers and macros that the group reaches through logic, or with
  # direction "in" those that reach the group, clock pins aside.
  proc cone_registers {starts {direction out}} {
    set seen {}
    set found {}
    set frontier $starts
    while {[llength $frontier]} {
      set next {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          set leaves [expr {$direction eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
          if {!$leaves || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
          }
          foreach load [$net getITerms] {
            set gate [$load getInst]
            set name [$gate getName]
            if {$load eq $iterm || [dict exists $seen $name] || ($direction ne "out" && ![$load isOutputSignal])} {
              continue
            }
            dict set seen $name 1
            set master [$gate getMaster]
            if {[$master isSequential] || [$master isBlock]} {
              dict set found $name $gate
            } else {
              lappend next $gate
            }
          }
        }
      }
      set frontier $next
    }
    return [dict values $found]
  }
  # Boxes that a pulled group keeps clear of: every macro with its halo, hard
  # blockages and the groups pulled before.
  proc blocked_boxes {} {
    set halo [expr {round($::macro_halo * [$::block getDbUnitsPerMicron])}]
    set boxes $::pulled_boxes
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
          [expr {[$box yMax] + $halo}]]
      }
    }
    foreach blockage [$::block getBlockages] {
      if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }
  proc free_rows {boxes x0 y0 x1 y1} {
    foreach box $boxes {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$x0 < $box_x1 && $x1 > $box_x0 && $y0 < $box_y1 && $y1 > $box_y0} {
        return 0
      }
    }
    return 1
  }
  set pulled {}
  set pulled_boxes {}
  foreach entry $pull_registers {
    lassign $entry pattern port_pattern columns
    if {$columns eq ""} {
      set columns 8
    }
    set group {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend group $inst
      }
    }
    if {![llength $group]} {
      error "pull_registers: no register matches $pattern"
    }
    if {$port_pattern eq "-sources"} {
      set names [lmap inst $group {$inst getName}]
      set sources [lmap inst [cone_registers $group in] {expr {[$inst getName] in $names ? [continue] : $inst}}]
      if {![llength $sources]} {
        error "pull_registers: no register reaches the registers of $pattern"
      }
      set xs [lsort -integer [lmap inst $sources {lindex [$inst getLocation] 0}]]
      set ys [lsort -integer [lmap inst $sources {lindex [$inst getLocation] 1}]]
      # Half way between the farthest sources, so that the longest path from
      # a source is as short as it can be.
      set ys [list [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
      set reached "[llength $sources] registers that reach them"
    } elseif {$port_pattern ne ""} {
      set boxes [lmap term [$block getBTerms] {expr {[string match $port_pattern [$term getName]] ? [$term getBBox] : [continue]}}]
      if {![llength $boxes]} {
        error "pull_registers: no port matches $port_pattern"
      }
      set xs [lsort -integer [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]]
      set ys [lsort -integer [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]]
      set reached "[llength $boxes] pins of $port_pattern"
    } else {
      set names [lmap inst $group {$inst getName}]
      set targets [lmap inst [cone_registers $group] {expr {[$inst getName] in $names ? [continue] : $inst}}]
      if {![llength $targets]} {
        error "pull_registers: the registers of $pattern reach no other register"
      }
      set xs [lsort -integer [lmap inst $targets {lindex [$inst getLocation] 0}]]
      set ys [lsort -integer [lmap inst $targets {lindex [$inst getLocation] 1}]]
      set reached "[llength $targets] registers they reach"
    }
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set before [lmap inst $group {lindex [$inst getLocation] 1}]
    # In a block of rows, eight to a row or the entry's column count, every
    # other row, at the free place nearest the target within 100 um; detailed
    # placement legalises them afterwards.
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set pitch [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
    set reach [expr {100 * [$block getDbUnitsPerMicron]}]
    set boxes [blocked_boxes]
    set best {}
    set rows [expr {([llength $group] + $columns - 1) / $columns}]
    set width [expr {$columns * $pitch}]
    set height [expr {2 * $rows * $row_height}]
    set x_start [expr {$x - $width / 2}]
    set y_start [expr {$y - $height / 2}]
    for {set dx [expr {-$reach / $pitch}]} {$dx * $pitch <= $reach} {incr dx} {
      for {set dy [expr {-$reach / (2 * $row_height)}]} {$dy * 2 * $row_height <= $reach} {incr dy} {
        set distance [expr {abs($dx * $pitch) + abs($dy * 2 * $row_height)}]
        if {[llength $best] && $distance >= [lindex $best 0]} {
          continue
        }
        set x_try [expr {$x_start + $dx * $pitch}]
        set y_try [expr {$y_start + $dy * 2 * $row_height}]
        if {$x_try >= [$core xMin] && $y_try >= [$core yMin] && $x_try + $width <= [$core xMax] &&
            $y_try + $height <= [$core yMax] &&
            [free_rows $boxes $x_try $y_try [expr {$x_try + $width}] [expr {$y_try + $height}]]} {
          set best [list $distance $x_try $y_try]
        }
      }
    }
    if {![llength $best]} {
      error "pull_registers: no free rows within 100 um of the target of $pattern"
    }
    lassign $best distance x0 y0
    lappend pulled_boxes [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    set index 0
    foreach inst $group {
      $inst setLocation [expr {$x0 + ($index % $columns) * $pitch}] \
        [expr {$y0 + ($index / $columns) * 2 * $row_height}]
      $inst setPlacementStatus FIRM
      lappend pulled $inst
      incr index
    }
    puts [format "pulled %d registers of %s to (%.1f, %.1f) um in %d columns, for (%.1f, %.1f) um from the %s\
      (median y before %.1f um)" [llength $group] $pattern [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] $columns \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] $reached \
      [expr {[lindex [lsort -integer $before] [expr {[llength $before] / 2}]] / 1000.0}]]
  }
  global_placement -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {40} \
    -density $place_density -pad_left 1 -pad_right 1
  foreach inst $pulled {
    $inst setPlacementStatus PLACED
  }
}

if {[info exists channel_repeaters]} {
  foreach inst $channel_repeaters {
    $inst setPlacementStatus PLACED
  }
}
log_step global_placement

source $scripts/scan_stitch.tcl
if {[file exists $level_dir/spares.tcl]} {
  source $level_dir/spares.tcl
}
log_step scan_and_spares

# LEGALISATION AND REPAIR
# The test pins are held by case analysis in the functional mode, and both
# buffer_ports and repair_design pass over constant nets. They are freed here,
# so that every port gets its buffer and scan_en its fanout tree.
detailed_placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
log_step repair_design
repair_timing -setup -skip_pin_swap {*}$repair_timing_args
log_step repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose
log_step detailed_placement

# REPORTS
estimate_parasitics -placement
report_tns > $reports/place_timing.rpt
report_wns >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt

set counts {}
set flavours {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set report [open $reports/place_cells.rpt w]
puts $report "cells $cells (macros and taps aside)"
dict for {flavour count} $flavours {
  puts $report [format "%-4s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
report_design_area

# CHECKS
source $scripts/place_checks.tcl
log_step checks

write_db $build/4_place.odb
write_verilog $build/4_place.v
