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

    set previous [$scan_in getNet]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_QN"]
      }
      set previous [$output getNet]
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
