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
# ports}), whose registers then go beside the median of those ports' pins, on
# the nearest rows clear of every macro's halo.
if {[info exists pull_registers]} {
  proc cone_registers {starts} {
    set seen {}
    set found {}
    set frontier $starts
    while {[llength $frontier]} {
      set next {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach load [$net getITerms] {
            set gate [$load getInst]
            set name [$gate getName]
            if {$load eq $iterm || [dict exists $seen $name]} {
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
  proc clear_of_macros {x0 y0 x1 y1} {
    set halo [expr {round($::macro_halo * [$::block getDbUnitsPerMicron])}]
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x0 < [$box xMax] + $halo && $x1 > [$box xMin] - $halo && $y0 < [$box yMax] + $halo && $y1 > [$box yMin] - $halo} {
        return 0
      }
    }
    return 1
  }
  set pulled {}
  foreach entry $pull_registers {
    lassign $entry pattern port_pattern
    set group {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend group $inst
      }
    }
    if {![llength $group]} {
      error "pull_registers: no register matches $pattern"
    }
    if {$port_pattern ne ""} {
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
    # In a block of rows, eight to a row and every other row, from the median's
    # west side; detailed placement legalises them afterwards.
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set pitch [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
    set x0 [expr {max([$core xMin], min($x - 4 * $pitch, [$core xMax] - 8 * $pitch))}]
    set rows [expr {([llength $group] + 7) / 8}]
    set y0 [expr {max([$core yMin], $y - $rows * $row_height)}]
    set width [expr {8 * $pitch}]
    set height [expr {2 * $rows * $row_height}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * 2 * $row_height}]
      set y_try [expr {$y0 + $offset}]
      if {$y_try >= [$core yMin] && $y_try + $height <= [$core yMax] &&
          [clear_of_macros $x0 $y_try [expr {$x0 + $width}] [expr {$y_try + $height}]]} {
        break
      }
    }
    if {$step == 400} {
      error "pull_registers: no rows clear of macros near the target of $pattern"
    }
    set y0 $y_try
    set index 0
    foreach inst $group {
      $inst setLocation [expr {$x0 + ($index % 8) * $pitch}] [expr {$y0 + ($index / 8) * 2 * $row_height}]
      $inst setPlacementStatus FIRM
      lappend pulled $inst
      incr index
    }
    puts [format "pulled %d registers of %s to (%.1f, %.1f) um, from y = %.1f um, the median of the %s\
      (median y before %.1f um)" [llength $group] $pattern [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
      [expr {$y / 1000.0}] $reached [expr {[lindex [lsort -integer $before] [expr {[llength $before] / 2}]] / 1000.0}]]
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
