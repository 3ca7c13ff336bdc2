source flow/scripts/platform.tcl
set scripts flow/scripts
set level_dir [file dirname $::env(CONFIG)]

proc log_step {name} {
  puts [format "step: %-24s %6.0f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
set stage_start [clock milliseconds]

read_db $::env(ECO_BASE)/7_final.odb
set block [ord::get_db_block]
source $::env(ECO_PATCH)

set ::clock_tree_built 1
source $scripts/constraints.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# FROZEN STATE
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set die_before [[$block getDieArea] ll][[$block getDieArea] ur]
set pins_before [lmap bterm [$block getBTerms] {list [$bterm getName] [[$bterm getBBox] ll] [[$bterm getBBox] ur]}]

# The database keeps the brackets of a name that the netlist escapes.
proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

remove_fillers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set congestion_args {}
if {[file exists $level_dir/grt.tcl]} {
  source $level_dir/grt.tcl
}
global_route -start_incremental

# LOGIC CHANGE
# Each mended net keeps its loads and its name. Its old driver moves onto a net of its own,
# and an XOR of that net with the difference of the two functions drives the mended net.
set touched {}
set patch_insts {}
foreach mend $patch_mends {
  lassign $mend root_name old_name other_name master_name inst_name spare
  set root [net_of $root_name]
  set other [net_of $other_name]
  set driver [output_iterm $root]
  set old [odb::dbNet_create $block $old_name]
  $driver disconnect
  $driver connect $old

  if {$spare} {
    # The spare is freed for its rewiring only, and kept from later repairs so that it keeps its place.
    set inst [$block findInst $inst_name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
      }
    }
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
    $inst setLocation {*}[[$driver getInst] getLocation]
    $inst setPlacementStatus PLACED
  }
  [$inst findITerm A] connect $old
  [$inst findITerm B] connect $other
  [$inst findITerm Y] connect $root
  if {$spare} {
    $inst setDoNotTouch 1
  }
  lappend patch_insts $inst
  foreach net [list $root $old $other] {
    dict set touched [$net getName] $net
  }
}

foreach cell $patch_cells {
  lassign $cell inst_name master_name connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
  foreach connection $connections {
    lassign $connection pin net_name
    if {[catch {net_of $net_name} net]} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name $net
  }
  lappend patch_insts $inst
}
foreach endpoint $patch_endpoints {
  lassign $endpoint inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $net_name]
  dict set touched $net_name [net_of $net_name]
}

# New cells stand where their cone was made; the nets of the patch give their place.
foreach inst $patch_insts {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $masters [$inst getName]]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set count 0
  foreach net [signal_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  }
}
global_connect
log_step logic_change

# LEGALISATION
# Only cells that are new to the database may move.
proc legalise {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalise
foreach inst $patch_insts {
  foreach net [signal_nets $inst] {
    dict set touched [$net getName] $net
  }
}

proc reroute {nets} {
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}$::congestion_args
}
reroute $touched
write_db $build/6_eco_place.odb
log_step global_route

# CHANGED PATHS
# Timing is judged on the changed nets only: the rest of the slice is signed off as it is.
estimate_parasitics -global_routing
set mended_pins {}
foreach inst $patch_insts {
  lappend mended_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
proc changed_slack {kind corner} {
  set path [lindex [find_timing_paths -through $::mended_pins -path_delay $kind -corner $corner] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}
set slack_routed [list [changed_slack max SS] [changed_slack min SS] [changed_slack min FF]]
puts "changed paths after global route, setup SS, hold SS, hold FF (ps): $slack_routed"

# REPAIR ON THE CHANGED PATHS
# Every cell but the patch's own is held while repair runs, so that no unrelated path is resized.
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $patch_insts $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# Repair runs only on a miss, since the frozen slice reads hold under the 10 ps margin at FF on paths
# that the change does not touch, and repair would buffer those too.
set repair 0
foreach slack [list [changed_slack max SS] [changed_slack min SS] [changed_slack min FF]] {
  if {[string is double -strict $slack] && $slack < 0} {
    set repair 1
  }
}
if {$repair} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal
  repair_timing -hold -hold_margin 0
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  legalise
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] && [lsearch -exact $patch_insts $inst] < 0} {
      lappend patch_insts $inst
    }
  }
  foreach inst $patch_insts {
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
  reroute $touched
  estimate_parasitics -global_routing
} else {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
foreach inst $patch_insts {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set slack_repaired [list [changed_slack max SS] [changed_slack min SS] [changed_slack min FF]]
log_step repair

# NEIGHBOURS
# The cells that abut a new or moved cell lose the wires of their nets as well, so that the
# router can reach their pins beside the new cell.
set neighbours {}
foreach inst $patch_insts {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - 1000}]
  set x_high [expr {[$box xMax] + 1000}]
  set y_low [expr {[$box yMin] - 300}]
  set y_high [expr {[$box yMax] + 300}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high && [$other_box yMax] >= $y_low \
        && [$other_box yMin] <= $y_high && ![[$other getMaster] isBlock]} {
      foreach net [signal_nets $other] {
        if {![dict exists $touched [$net getName]]} {
          dict set neighbours [$net getName] $net
        }
      }
    }
  }
}
foreach net [dict values $neighbours] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] changed nets and [dict size $neighbours] nets of their neighbours to route"

# DETAILED ROUTE
# Only these nets lost their wires; the router keeps every other wire as it stands.
# The router names a pin without access point (DRT-1231) only in its log, which ECO_LOG gives:
# that pin's net loses its wire and the route runs again. After three such rounds every signal
# wire is taken off, as the frozen flow's ECO stage does.
# ECO_ROUTE=all takes every signal wire off before the first route, with the guides kept.
set_thread_count $threads
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      if {![dict exists $touched [$net getName]]} {
        dict set neighbours [$net getName] $net
      }
    }
  }
  puts "eco: every signal wire taken off (ECO_ROUTE=all)"
}
set log_mark [expr {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)] ? [file size $::env(ECO_LOG)] : 0}]
for {set round 1} {[catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 8 -verbose 1} message]} {incr round} {
  puts "eco: detailed route stopped in round $round: $message"
  set blocked {}
  if {[info exists ::env(ECO_LOG)]} {
    set handle [open $::env(ECO_LOG)]
    seek $handle $log_mark
    set text [read $handle]
    close $handle
    set log_mark [file size $::env(ECO_LOG)]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      lassign [split [string map {"\\/" "\x01"} $pin] /] inst_name term
      set inst [$block findInst [string map {"\x01" "/"} $inst_name]]
      if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL" && [[$inst findITerm $term] getNet] ne "NULL"} {
        lappend blocked [[$inst findITerm $term] getNet]
      }
    }
  }
  if {$round >= 3 || ![llength $blocked]} {
    if {$round >= 4} {
      error "eco: detailed route failed with every signal wire taken off"
    }
    set blocked {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend blocked $net
      }
    }
  }
  foreach net $blocked {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set neighbours [$net getName] $net
  }
  puts "eco: wires taken off [llength $blocked] more nets"
}
set drc_count [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco_drc.rpt]]]]

# A route that ends with violations left among the kept wires is run once more with every
# signal wire taken off and the guides kept: run 19's third timing-ECO round left the slice's
# clock wires where the kept-wire route stalled at 1,164 spacing violations against the rails.
if {$drc_count > 0} {
  puts "eco: $drc_count router violations among the kept wires; every signal wire is taken off"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      if {![dict exists $touched [$net getName]]} {
        dict set neighbours [$net getName] $net
      }
    }
  }
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 8 -verbose 1
  set drc_count [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco_drc.rpt]]]]
}
log_step detailed_route

filler_placement [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# The database is written before the extraction, which takes the router's patches off the wires.
write_db $build/6_eco.odb

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_eco.spef
}
set slack_extracted [list [changed_slack max SS] [changed_slack min SS] [changed_slack min FF]]
set macro_address {}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == fakeregfile_64x64"]] {
  if {[string match raddr_in* [get_property $pin lib_pin_name]]} {
    lappend macro_address $pin
  }
}

# REPORTS
set timing_report $reports/eco_timing.rpt
set handle [open $timing_report w]
puts $handle [format "changed paths, setup SS, hold SS, hold FF (ps): %s after global route, %s after repair, %s extracted" \
  $slack_routed $slack_repaired $slack_extracted]
close $handle
report_checks -through $mended_pins -to $macro_address -path_delay max -corner SS -group_path_count 12 \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -through $mended_pins -to $macro_address -path_delay min -corner SS -digits 1 >> $timing_report
report_checks -through $mended_pins -to $macro_address -path_delay min -corner FF -digits 1 >> $timing_report
report_checks -through $mended_pins -path_delay max -corner SS -group_path_count 5 -digits 1 >> $timing_report
report_worst_slack -max
report_worst_slack -min

set added {}
set removed {}
set resized {}
set moved {}
set after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set after $name 1
  if {![dict exists $masters $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters $name] [[$inst getMaster] getName]"
  } elseif {[dict get $locations $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
dict for {name master} $masters {
  if {![dict exists $after $name] && ![string match FILLER* $master]} {
    lappend removed "$name $master"
  }
}
set rewired {}
foreach inst $patch_insts {
  if {[dict exists $masters [$inst getName]]} {
    lappend rewired [$inst getName]
  }
}
set die_after [[$block getDieArea] ll][[$block getDieArea] ur]
set pins_after [lmap bterm [$block getBTerms] {list [$bterm getName] [[$bterm getBBox] ll] [[$bterm getBBox] ur]}]

set handle [open $reports/eco_changes.txt w]
puts $handle "frozen database: $::env(ECO_BASE)/7_final.odb"
puts $handle "outline unchanged: [expr {$die_before eq $die_after}], pins unchanged: [expr {$pins_before eq $pins_after}]"
puts $handle "router violations: $drc_count"
puts $handle "changed paths, setup SS, hold SS, hold FF (ps): global route $slack_routed, after repair $slack_repaired, extracted $slack_extracted"
foreach {title items} [list "cells added" $added "spares rewired" $rewired "cells removed" $removed \
    "cells resized" $resized "cells moved" $moved "nets rerouted" [lsort [dict keys $touched]] \
    "other nets rerouted (neighbours, pins without access)" [lsort [dict keys $neighbours]]] {
  puts $handle "\n$title: [llength $items]"
  foreach item $items {
    puts $handle "  $item"
  }
}
close $handle
puts "eco: [llength $added] cells added, [llength $rewired] spares rewired, [llength $removed] removed,\
 [llength $resized] resized, [llength $moved] moved, [dict size $touched] nets rerouted\
 ([dict size $neighbours] more beside them), $drc_count router violations"
log_step reports
