source [file join [file dirname [info script]] platform.tcl]
set scripts [file dirname [info script]]
set level_dir [file dirname $::env(CONFIG)]

proc log_step {name} {
  puts [format "step: %-24s %6.0f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
set stage_start [clock milliseconds]

# ROUNDS
# The first round reads the routed database, the second the first's result,
# and each writes its own. A round that finds nothing to mend passes its input
# through.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_eco"}]
set eco_name [string range $eco_output 2 end]
read_db $build/$eco_input.odb
set block [ord::get_db_block]

# BLOCK ABSTRACTS
# A top routed on a block's earlier views keeps that abstract in its
# database. Each hardened block's abstract is read again here, and where its
# obstructions differ the block's instances take the new master, and the
# global route below starts afresh, so that no wire stays where the block now
# has metal. The routed slice of run 17 obstructs M1 to M6 from y = 0.067 to
# 134.825 um, its placed abstract from 2.137 to 132.863 um only.
proc obstruction_list {master} {
  lsort [lmap box [$master getObstructions] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}
set abstract_changed 0
foreach master_name $macro_masters {
  set lef $build/../$master_name/$master_name.lef
  if {[file exists $platform/lef/$master_name.lef] || ![file exists $lef]} {
    continue
  }
  set old [[ord::get_db] findMaster $master_name]
  if {$old eq "NULL"} {
    continue
  }
  # read_lef names the library after the file, so the copy gets its own name.
  set copy $build/${master_name}_abstract.lef
  file copy -force $lef $copy
  read_lef $copy
  set new [[[ord::get_db] findLib [file rootname [file tail $copy]]] findMaster $master_name]
  file delete $copy
  if {[obstruction_list $old] eq [obstruction_list $new]} {
    puts "eco: abstract of $master_name unchanged"
    continue
  }
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $old} {
      if {![$inst swapMaster $new]} {
        error "eco: [$inst getName] does not take the new abstract of $master_name"
      }
      incr abstract_changed
    }
  }
  puts "eco: $abstract_changed instances of $master_name take its new abstract"
}

set ::clock_tree_built 1
source $scripts/constraints.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# EXTRACTED PARASITICS
# The routed database is extracted with the kit's rules, as sign-off does, and
# each corner reads the result.
define_process_corner -ext_model_index 0 X
proc extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
extracted $build/$eco_output.spef
log_step extraction

set setup_before [worst max]
# Hold and slews are judged in the hold view (constraints.tcl), as the repairs
# below see them, so that misses of the shift mode also start a repair.
hold_view 1
set hold_before [worst min]
set slew_before [sta::max_slew_violation_count]
hold_view 0
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# TIMING ECO
# The last misses are mended on the routed database. Repair sees the
# extracted wires, the cells that it adds or resizes are legalised with every
# other cell locked, and only the nets on their pins lose their wires.
# ECO_REPAIR=0 writes the routed database through unchanged, with its
# reports, for a whole sign-off run before the ECO's own route.
set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {!$eco_repair} {
  puts "eco: repair left out (ECO_REPAIR=0)"
}
set written 0
if {($eco_repair && ($setup_before < 0 || $hold_before < 0 || $slew_before > 0)) || $abstract_changed} {
  remove_fillers
  # The routed database keeps its global routes, so the global router starts
  # from them, and at the end routes only the nets that the ECO changed. A
  # full global route here gave every net new guides, and the detailed
  # router then counted 1.28 million violations on the slice of run 13.
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  set congestion_iterations 50
  set congestion_args {}
  set repair_at_global_route 0
  if {[file exists $level_dir/grt.tcl]} {
    source $level_dir/grt.tcl
  }
  if {!$abstract_changed} {
    global_route -start_incremental
  }
  set masters {}
  set locations {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }

  if {$eco_repair} {
    # Synthesis leaves one tie cell for each constant, whose net then spans
    # the block (2.85 ns of slew at two register inputs of the slice of run
    # 17): each load gets its own tie cell beside it. Slew and load limits are
    # then repaired on the extracted wires (425 pins over 320 ps at SS on the
    # same slice).
    foreach tie [list TIELOx1_ASAP7_75t_$primary/L TIEHIx1_ASAP7_75t_$primary/H] {
      repair_tie_fanout -separation 0.5 $tie
    }
    # A round can repair to margins (ECO_SETUP_MARGIN in ps, ECO_SLEW_MARGIN
    # in percent, or the level's eco_setup_margin and eco_slew_margin), so
    # that its own new route does not undo it.
    if {![info exists eco_setup_margin]} {
      set eco_setup_margin $setup_margin
    }
    if {![info exists eco_slew_margin]} {
      set eco_slew_margin 0
    }
    if {[info exists ::env(ECO_SETUP_MARGIN)]} {
      set eco_setup_margin $::env(ECO_SETUP_MARGIN)
    }
    if {[info exists ::env(ECO_SLEW_MARGIN)]} {
      set eco_slew_margin $::env(ECO_SLEW_MARGIN)
    }
    puts "eco: repair to setup margin $eco_setup_margin ps, slew margin $eco_slew_margin%"
    hold_view 1
    repair_design -slew_margin $eco_slew_margin
    repair_timing -hold -hold_margin $hold_margin
    hold_view 0
    # Setup is mended by sizing and Vt alone: rebuffering builds its trees from
    # global routes, which a routed database read afresh does not have (RSZ-0074).
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A resized or added cell can find no room among the locked ones: in run
  # 26's top, second round, a buffer sized up where no site was free within
  # reach (DPL-0036). The unchanged cells within 10 um of a changed cell are
  # then unlocked and the legalisation is run again; those that move get new
  # guides below, as every moved cell does.
  if {[catch {detailed_placement} message]} {
    puts "eco: legalisation with the unchanged cells locked failed: $message"
    set reach [expr {10 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach inst $changed {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set unlocked 0
    foreach inst $locked {
      set box [$inst getBBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          $inst setPlacementStatus PLACED
          incr unlocked
          break
        }
      }
    }
    puts "eco: $unlocked unchanged cells near the changed ones unlocked"
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: [llength $changed] cells added, resized or moved, [dict size $nets] nets with new guides"
  if {$abstract_changed} {
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion_eco.rpt \
      -verbose {*}$congestion_args
  } else {
    global_route -end_incremental {*}$congestion_args
  }

  # The detailed router is then run on every signal net again, in the kept
  # guides. Given the routed wires of the unchanged nets, it assigned tracks
  # to every net anyway and crashed after its first pass on the slice of run
  # 13 (checkConnectivity break on a net beside a new hold buffer, then a
  # segmentation fault), so every signal wire is taken off first.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: wires taken off $unrouted nets"
  log_step repair

  # The touched nets get the route stage's passes 0 to 8. The router's later,
  # stubborn-tile passes left the top's last 43 violations as they were while
  # its memory grew past 26 GB (run 15).
  set_thread_count [expr {[info exists route_threads] ? $route_threads : 8}]
  detailed_route -output_drc $reports/${eco_name}_drc.rpt -droute_end_iter 8 -verbose 1
  log_step detailed_route

  filler_placement [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  check_placement -verbose
  global_connect

  # The database is written before the extraction, which takes the router's
  # patches off the wires (14,731 M2 minimum-area misses at sign-off on the
  # slice of run 17, written after it).
  write_db $build/$eco_output.odb
  set written 1
  extracted $build/$eco_output.spef
  hold_view 1
  set hold_after [worst min]
  hold_view 0
  puts [format "after the eco: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
    [worst max] $setup_before $hold_after $hold_before]
}

# REPORTS
set timing_report $reports/${eco_name}_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
report_design_area

# Left as it was, the database is the input file: the one read here has lost
# its patches in the extraction.
if {!$written} {
  file copy -force $build/$eco_input.odb $build/$eco_output.odb
}
