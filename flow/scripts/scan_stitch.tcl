# SCAN CHAINS
# Chains are stitched by location once the flops are placed. A clock's flops
# are split into one horizontal band for each of its chains, the first chain
# in the south, and each band is walked in rows of about 10 um, alternately
# east and west, starting at the west edge where the scan pins are. Where the
# scan pins stand on the south edge (scan_fold), a chain runs north on every
# other row and back south on the rest, so that it ends beside its start.
set row_pitch 10000

proc chain_order {flops row_pitch fold} {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {$y / $row_pitch}] [list $x $flop]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$fold} {
    set outward [lmap key $keys {expr {[lsearch $keys $key] % 2 == 0 ? $key : [continue]}}]
    set back [lmap key $keys {expr {[lsearch $keys $key] % 2 == 1 ? $key : [continue]}}]
    set keys [concat $outward [lreverse $back]]
  }
  set ordered {}
  set eastward 1
  foreach row $keys {
    set cells [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set cells [lreverse $cells]
    }
    foreach cell $cells {
      lappend ordered [lindex $cell 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend domains [get_property [lindex $clocks 0] name] [list [lindex [$inst getLocation] 1] $inst]
}

set chain_report [open $reports/scan_chains.txt w]
foreach clock [dict keys $domains] {
  set indices {}
  foreach chain $scan_chains {
    lassign $chain index chain_clock
    if {$chain_clock eq $clock} {
      lappend indices $index
    }
  }
  if {![llength $indices]} {
    error "no scan chain for the flops on clock $clock"
  }
  set flops [lmap entry [lsort -integer -index 0 [dict get $domains $clock]] {lindex $entry 1}]
  set band_size [expr {int(ceil([llength $flops] / double([llength $indices])))}]

  for {set band 0} {$band < [llength $indices]} {incr band} {
    set index [lindex $indices $band]
    set chain [chain_order [lrange $flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]] $row_pitch \
      [expr {[info exists scan_fold] && $scan_fold}]]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan_in\[$index\] or scan_out\[$index\] port"
    }

    # A level whose channel repeaters set a far group (the top's slice beyond
    # the notch and its relays, from channels.tcl) keeps the group's flops
    # together: the band's walk went back and forth between the spine and the
    # relays, and its hops ran along the die's south edge under the slice in
    # between, where no row holds a repeater (run 20: five scan nets of 177 um
    # with 350 to 599 ps of slew at SS). The group's flops are walked south
    # and back north in one excursion from the channel's mouth, and the hops
    # out and back get the channel's repeaters.
    set excursion {}
    if {[info exists in_group] && [info exists points]} {
      set near {}
      set far {}
      foreach flop $chain {
        if {[dict exists $in_group [$flop getName]]} {
          lappend far $flop
        } else {
          lappend near $flop
        }
      }
      if {[llength $far] && [llength $near]} {
        set by_y [lsort -integer -decreasing -index 0 [lmap flop $far {list [lindex [$flop getLocation] 1] $flop}]]
        set south {}
        set north {}
        set n 0
        foreach entry $by_y {
          if {$n % 2 == 0} {
            lappend south [lindex $entry 1]
          } else {
            lappend north [lindex $entry 1]
          }
          incr n
        }
        set far [concat $south [lreverse $north]]
        lassign [lindex $points 0] mouth_x mouth_y
        set best ""
        set best_distance ""
        set n 0
        foreach flop $near {
          lassign [$flop getLocation] x y
          set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $n
            set best_distance $distance
          }
          incr n
        }
        set chain [concat [lrange $near 0 $best] $far [lrange $near [expr {$best + 1}] end]]
        set excursion [list [lindex $far 0] [lindex $far end]]
        puts [format "scan: chain %d visits %d flops of the far group from %s, %.1f um from the channel's mouth" \
          $index [llength $far] [[lindex $near $best] getName] [expr {$best_distance / 1000.0}]]
      }
    }
    set previous [$scan_in getNet]
    set leaving 0
    foreach flop $chain {
      if {[llength $excursion] && $flop eq [lindex $excursion 0]} {
        foreach point $points {
          set previous [channel_repeater $previous $point]
          [lindex $channel_repeaters end] setPlacementStatus PLACED
        }
      }
      if {$leaving} {
        foreach point [lreverse $points] {
          set previous [channel_repeater $previous $point]
          [lindex $channel_repeaters end] setPlacementStatus PLACED
        }
      }
      set leaving [expr {[llength $excursion] && $flop eq [lindex $excursion 1]}]
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_QN"]
      }
      set previous [$output getNet]
    }

    if {$leaving} {
      foreach point [lreverse $points] {
        set previous [channel_repeater $previous $point]
        [lindex $channel_repeaters end] setPlacementStatus PLACED
      }
    }
    # The port leaves the constant that the RTL gives it.
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    foreach iterm [$constant getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $constant

    puts $chain_report "chain $index clock $clock flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    puts "scan: chain $index on $clock, [llength $chain] flops"
  }
}
close $chain_report

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
