package require json
set root [file normalize [file join [file dirname [info script]] .. ..]]
set levels {dce_slice dce_top}
set odbs [dict create dce_slice $::env(SLICE_ODB) dce_top $::env(TOP_ODB)]
set reports [dict create dce_slice $::env(SLICE_REPORT) dce_top $::env(TOP_REPORT)]
set failures 0

# The specification's figures
set slvt_limit 32.0
set drop_limit 3.0
set drop_shares {dce_slice 0.7 dce_top 2.3}
set rails {VDD VSS}
set slice_copies 4

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "not evaluated: $message"
  }
}

proc open_block {path} {
  if {![file isfile $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [list $db [[$db getChip] getBlock]]
}

# Macros, taps, fillers, decaps and other cells without signal pins are no
# logic cells, and are left out of the count.
proc excluded {master} {
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    return 1
  }
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc threshold {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return other
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# The per-rail drop of a level's sign-off run: share of the supply in percent,
# and drop in mV, from the items drop/NET of its check ir.
proc rail_drops {path level} {
  if {![file isfile $path]} {
    error "no sign-off report $path"
  }
  set report [json::json2dict [read_text $path]]
  if {[dict get $report name] ne $level} {
    error "$path is the report of [dict get $report name]"
  }
  if {![dict exists $report checks ir items]} {
    error "$path has no ir check (verdict [dict get $report verdict])"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
      continue
    }
    set text [dict get $item text]
    if {![regexp {^([-+0-9.eE]+) % .*, ([-+0-9.eE]+) mV at (\S+)} $text -> share millivolts place]} {
      error "$path: drop/$net reads \"$text\""
    }
    dict set drops $net [list $share $millivolts $place]
  }
  return $drops
}

# BROKEN COPIES
# For the fault run: a database with logic cells turned to SLVT until 40% of
# them are, and a report with each rail's drop raised by the whole 3%.
if {[info exists ::env(BROKEN_ODB)]} {
  lassign [open_block $::env(SLICE_ODB)] db block
  set cells {}
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[excluded $master]} {
      continue
    }
    lappend cells $inst
    incr slvt [expr {[threshold $master] eq "SL"}]
  }
  foreach inst $cells {
    if {$slvt >= 0.4 * [llength $cells]} {
      break
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] && [set master [$db findMaster $twin]] ne "NULL"} {
      $inst swapMaster $master
      incr slvt
    }
  }
  file mkdir [file dirname $::env(BROKEN_ODB)]
  odb::write_db $db $::env(BROKEN_ODB)
  puts "broken: $slvt of [llength $cells] cells SLVT in $::env(BROKEN_ODB)"
  exit 0
}
if {[info exists ::env(BROKEN_REPORT)]} {
  set text [read_text $::env(SLICE_REPORT)]
  foreach net $rails {
    set item "\"name\": \"drop/$net\",\\s*\"status\": \"\\w+\",\\s*\"text\": \"(\[^\"\]*)\""
    if {![regexp -indices $item $text -> span]} {
      error "$::env(SLICE_REPORT) has no item drop/$net"
    }
    set old [string range $text {*}$span]
    if {![regexp {^([-+0-9.eE]+) % (.*, )([-+0-9.eE]+)( mV.*)$} $old -> share middle millivolts rest] || $share <= 0} {
      error "$::env(SLICE_REPORT): drop/$net reads \"$old\""
    }
    set raised [expr {$share + $drop_limit}]
    set new "$raised % $middle[expr {$millivolts * $raised / $share}]$rest"
    set text [string replace $text {*}$span $new]
  }
  file mkdir [file dirname $::env(BROKEN_REPORT)]
  set stream [open $::env(BROKEN_REPORT) w]
  puts -nonewline $stream $text
  close $stream
  puts "broken: drops raised by $drop_limit% in $::env(BROKEN_REPORT)"
  exit 0
}

# SLVT SHARE
set engine {}
foreach level $levels {
  check slvt/$level {
    lassign [open_block [dict get $odbs $level]] db block
    set counts {SL 0 L 0 R 0 SRAM 0 other 0}
    set left_out {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[excluded $master]} {
        if {[$master isBlock]} {
          dict incr left_out macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
          dict incr left_out taps
        } elseif {[string match DECAP* [$master getName]]} {
          dict incr left_out decaps
        } elseif {[string match FILLER* [$master getName]]} {
          dict incr left_out fillers
        } else {
          dict incr left_out "other physical cells"
        }
        continue
      }
      dict incr counts [threshold $master]
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {!$cells} {
      error "no logic cells in [dict get $odbs $level]"
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    set weight [expr {$level eq "dce_slice" ? $slice_copies : 1}]
    dict for {flavour count} $counts {
      dict incr engine $flavour [expr {$weight * $count}]
    }
    verdict slvt/$level [expr {$share <= $slvt_limit}] [format "%.1f%% SLVT (at most %.0f%%), %s of %d cells; left out: %s" \
      $share $slvt_limit [join [lmap {flavour count} $counts {list $flavour $count}] ", "] $cells \
      [join [lmap {kind count} $left_out {list $kind $count}] ", "]]
  }
}
if {[dict size $engine] && [tcl::mathop::+ {*}[dict values $engine]]} {
  puts [format "     %-20s %.1f%% SLVT over four slices and the top (information)" slvt/engine \
    [expr {100.0 * [dict get $engine SL] / [tcl::mathop::+ {*}[dict values $engine]]}]]
}

# IR DROP
# Each level's share must stand in its sign-off limits, and the levels' drops
# add, since a slice's rails hang from the top's grid. The flat figure is the
# slice's worst drop plus the top's worst drop, on each rail, against the
# supply of the corner at which sign-off measured them.
set drops {}
foreach level $levels {
  check ir_share/$level {
    set share [dict get $drop_shares $level]
    set limits [read_text $root/signoff/$level.limits.toml]
    if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> locked] || $locked != $share} {
      error "signoff/$level.limits.toml does not hold ir_drop_pct = $share"
    }
    set level_drops [rail_drops [dict get $reports $level] $level]
    dict set drops $level $level_drops
    set ok 1
    set detail {}
    foreach net $rails {
      if {![dict exists $level_drops $net]} {
        error "[dict get $reports $level] has no drop/$net"
      }
      lassign [dict get $level_drops $net] rail_share millivolts place
      set ok [expr {$ok && $rail_share <= $share}]
      lappend detail [format "%s %.3f%% (%.2f mV at %s)" $net $rail_share $millivolts $place]
    }
    verdict ir_share/$level $ok "[join $detail {, }], share at most $share%"
  }
}
foreach net $rails {
  check ir_flat/$net {
    set supplies {}
    set total 0.0
    foreach level $levels {
      if {![dict exists $drops $level $net]} {
        error "no drop/$net of $level"
      }
      lassign [dict get $drops $level $net] rail_share millivolts
      if {$rail_share <= 0} {
        error "$level gives drop/$net as $rail_share%"
      }
      lappend supplies [expr {$millivolts / $rail_share / 10.0}]
      set total [expr {$total + $millivolts}]
    }
    lassign $supplies slice_supply top_supply
    if {abs($slice_supply / $top_supply - 1) > 0.02} {
      error [format "the levels were measured at %.3f V and %.3f V" $slice_supply $top_supply]
    }
    set limit [expr {10.0 * $drop_limit * $top_supply}]
    set share [expr {$total / $top_supply / 10.0}]
    verdict ir_flat/$net [expr {$total <= $limit}] [format "%.2f mV, %.2f%% of %.2f V (at most %.1f%%, %.1f mV)" \
      $total $share $top_supply $drop_limit $limit]

    # The top's drop at each slice, where the top's voltage file is kept
    set voltages [file join [file dirname [dict get $reports dce_top]] ir $net.voltage.csv]
    if {[file isfile $voltages]} {
      set lines [split [string trim [read_text $voltages]] \n]
      set header [split [lindex $lines 0] ,]
      set instance_column [lsearch $header Instance]
      set voltage_column [lsearch $header Voltage]
      set at_slice {}
      foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        set instance [string map {\\ {}} [lindex $fields $instance_column]]
        if {[regexp {^u_slice\d$} $instance]} {
          set drop [expr {1000.0 * abs([lindex $fields $voltage_column] - ($net eq "VDD" ? $top_supply : 0.0))}]
          if {![dict exists $at_slice $instance] || $drop > [dict get $at_slice $instance]} {
            dict set at_slice $instance $drop
          }
        }
      }
      set slice_drop [lindex [dict get $drops dce_slice $net] 1]
      foreach instance [lsort [dict keys $at_slice]] {
        set sum [expr {[dict get $at_slice $instance] + $slice_drop}]
        puts [format "     %-20s %s: top %.2f mV + slice %.2f mV = %.2f mV, %.2f%% (information)" ir_flat/$net \
          $instance [dict get $at_slice $instance] $slice_drop $sum [expr {$sum / $top_supply / 10.0}]]
      }
    }
  }
}

puts [expr {$failures ? "targets: $failures failed" : "targets: all passed"}]
exit [expr {$failures ? 1 : 0}]
