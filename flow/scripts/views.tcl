# OUTPUTS
# The views go to the level's build folder, or to VIEW_DIR for the early views.
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(BUILD_DIR)}]
set work $view_dir/views
file mkdir $work

# SEQUENTIAL LIBRARIES
# The kit's clock gates give their falling arc the condition "(ENA) + (!ENA *
# SE)". With scan_en held at 1 in shift the condition is true, OpenSTA then
# disables the gate's default arcs, no rising edge passes and every gated
# register is unclocked. The sequential libraries are read from copies without
# that condition, as flat timing does. Nothing changes in func, where the
# condition is not constant.
namespace eval views {
  variable liberty_files {}
}
rename ::read_liberty ::views::read_liberty
proc ::read_liberty {args} {
  set file [lindex $args end]
  if {[string match *_SEQ_* [file tail $file]]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "views: $file has no clock gate arc to mend"
    }
    set file $::work/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
  lappend ::views::liberty_files $file
  ::views::read_liberty {*}[lreplace $args end end $file]
}

source [file join [file dirname [info script]] platform.tcl]

set view_odb [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : "$build/4_place.odb"}]
read_db $view_odb
set stage [file rootname [file tail $view_odb]]
set ::clock_tree_built [expr {$stage ne "4_place"}]

# PORT CONSTRAINTS
# Each port delay of the SDC is kept with its clock and edges but set to zero
# and without its reference pin, so that every arc counts from the clock edge
# at the clock port. Driving cells are left out, because they would be folded
# into every arc. The SDC's output loads are left out too, since the loads
# are part of the grid.
set ::timing_model_view 1
rename ::set_input_delay ::views::set_input_delay
rename ::set_output_delay ::views::set_output_delay
rename ::set_driving_cell ::views::set_driving_cell
rename ::set_load ::views::set_load

proc views::port_delay {command words} {
  variable port_clocks
  sta::parse_key_args $command words keys {-clock -reference_pin} \
    flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
  if {[llength $words] != 2} {
    error "views: $command expects a delay and a port list, got \"$words\""
  }
  if {![info exists keys(-clock)]} {
    error "views: $command [lindex $words 1] has no clock, so its arcs have no related pin"
  }
  set clock [get_name [get_clocks $keys(-clock)]]
  set options [list -clock $clock]
  foreach flag {-rise -fall -max -min -clock_fall -add_delay} {
    if {[info exists flags($flag)]} {
      lappend options $flag
    }
  }
  foreach port [get_ports [lindex $words 1]] {
    dict set port_clocks [get_full_name $port] $clock 1
  }
  ::views::$command {*}$options 0 [lindex $words 1]
}
proc ::set_input_delay {args} {
  views::port_delay set_input_delay $args
}
proc ::set_output_delay {args} {
  views::port_delay set_output_delay $args
}
proc ::set_driving_cell {args} {
  incr ::views::driving_cells
}
proc ::set_load {args} {
}

# PARASITICS
# A routed level is extracted with the kit's rules. A placed one, used by the
# top before the slice is routed, has wire estimates, with the clock wire of
# M5 with which the clock-tree stage builds and judges the tree (the
# platform's clock wire estimate is M3's resistance), so that the insertion
# and clock arcs that the top builds to are those of the routed tree. Either
# is loaded for each mode, because clearing a mode's constraints clears them
# too, and again after every change of the output loads: a parasitic network
# is reduced with the port loads of its first delay calculation and keeps
# them, so that a smaller load set later would not be seen.
if {$stage eq "7_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/${top}_$corner.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

proc load_parasitics {} {
  if {$::stage eq "7_final"} {
    read_spef $::view_dir/${::top}_$::corner.spef
  } else {
    estimate_parasitics -placement
  }
}

# MODES
proc read_mode {mode} {
  if {[info exists ::views::mode]} {
    sta::clear_sta
  }
  set ::views::mode $mode
  set ::views::port_clocks {}
  set ::views::driving_cells 0
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
  load_parasitics
  if {$::views::driving_cells} {
    puts "views: $mode, $::views::driving_cells set_driving_cell commands left out"
  }

  # Registers left without a clock would drop their checks without a word.
  set clocked [llength [all_registers -clock_pins -clock [all_clocks]]]
  set registers [llength [all_registers -clock_pins]]
  if {$clocked != $registers} {
    error "views: $mode leaves [expr {$registers - $clocked}] of $registers register clock pins without a clock"
  }
}

read_mode func
write_timing_model -library_name ${top}_$corner -cell_name $top $work/${top}_${corner}_skeleton.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef

  # NOTCH
  # The cover obstruction spans the bounding box, which at an L-shaped level
  # would close the notch that the chip needs for its own block. Each cover
  # rectangle is split into the two arms of the L. The notch is the union of
  # the level's routing obstructions but for the edge band's strips.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {min([$box getDX], [$box getDY]) > $dbu} {
      set notch_x [expr {min($notch_x, [$box xMin])}]
      set notch_y [expr {min($notch_y, [$box yMin])}]
    }
  }
  if {$notch_x < [$die xMax] && $notch_y < [$die yMax]} {
    set width [format %g [expr {[$die xMax] / double($dbu)}]]
    set height [format %g [expr {[$die yMax] / double($dbu)}]]
    set arm_x [format %g [expr {$notch_x / double($dbu)}]]
    set arm_y [format %g [expr {$notch_y / double($dbu)}]]
    set channel [open $view_dir/$top.lef]
    set text [read $channel]
    close $channel
    set cover "RECT  0 0 $width $height ;"
    if {[string first $cover $text] < 0} {
      error "views: no cover obstruction \"$cover\" in $view_dir/$top.lef"
    }
    set text [string map [list $cover "RECT  0 0 $width $arm_y ;\n     RECT  0 $arm_y $arm_x $height ;"] $text]
    set channel [open $view_dir/$top.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "views: cover obstructions split around the notch at x >= $arm_x, y >= $arm_y um"
  }

  # CLOCK INSERTION
  # The mean arrival at the registers after the clock pin, with no driving
  # cell, is what the top's tree must allow for ahead of its own registers.
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register clock pins with an arrival in clk"
  }
  set insertion [open $view_dir/${top}_insertion.txt w]
  puts $insertion [format "%.1f" [expr {$sum / $count}]]
  close $insertion
  puts [format "clock insertion: %.1f ps mean over %d register clock pins" [expr {$sum / $count}] $count]
}

# CHARACTERIZATION GRID
# Slews in ps and loads in fF, 320 ps being the design's maximum transition.
set clock_slews {10 30 60 120}
set data_slews {5 20 40 80 160 320}
set loads {1 4 10 25 60}
set base_clock 1
set base_data 2
set base_load 1

# A figure with no path reads INF, also after passing through expr (Inf).
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e15}
}

proc ps {seconds} {
  expr {[finite $seconds] ? $seconds * 1e12 : "INF"}
}

# PATH FIGURES
# Path ends of a filtered search are freed by the next search or property
# query, so each is read into a dict at once: slack, arrival, required, check
# margin and capture latency in ps, the end pin, the launch and capture clocks
# and edges (^ or v), and whether an exception bounds it.
proc path_figures {path_end} {
  set figures [dict create slack [ps [$path_end slack]] arrival [ps [$path_end data_arrival_time]] \
    required [ps [$path_end data_required_time]] margin [ps [$path_end margin]] \
    latency [ps [$path_end target_clk_delay]] pin [get_full_name [$path_end pin]] \
    at_port [[$path_end pin] is_top_level_port] bounded [$path_end is_path_delay] \
    start_at_port [[get_property $path_end startpoint] is_top_level_port]]
  set target [$path_end target_clk_edge]
  if {$target ne "NULL"} {
    dict set figures captured [get_name [$target clock]]
    dict set figures capture_edge [$target transition]
  }
  set tag [[$path_end path] tag]
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} $tag -> launched edge]} {
    error "views: no clock edge in tag \"$tag\""
  }
  dict set figures launched $launched
  dict set figures launch_edge $edge
  return $figures
}

# The worst path that does not end at a port: checks and bounded paths into
# the level's own registers and macros.
proc worst_register_end {from_args side count} {
  set worst {}
  foreach path_end [find_timing_paths {*}$from_args -path_delay $side -group_path_count $count -endpoint_path_count 1] {
    set figures [path_figures $path_end]
    if {![dict get $figures at_port] && ($worst eq {} || [dict get $figures slack] < [dict get $worst slack])} {
      set worst $figures
    }
  }
  return $worst
}

# The latest (max) or earliest (min) path to an output that starts inside the
# level. Paths from inputs may come first, so the search widens until one is
# found or no path is left.
proc worst_clocked_end {to_args side} {
  set found -1
  for {set count 8} {$count <= 8192} {set count [expr {2 * $count}]} {
    set worst {}
    set path_ends [find_timing_paths {*}$to_args -path_delay $side -group_path_count $count -endpoint_path_count $count \
      -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      set figures [path_figures $path_end]
      if {[dict get $figures start_at_port]} {
        continue
      }
      set arrival [dict get $figures arrival]
      if {$worst eq {} || ($side eq "max" ? $arrival > [dict get $worst arrival] : $arrival < [dict get $worst arrival])} {
        set worst $figures
      }
    }
    if {$worst ne {} || [llength $path_ends] == $found} {
      return $worst
    }
    set found [llength $path_ends]
  }
  error "views: no path from inside the level among the first 8192 to $to_args"
}

# CHARACTERIZATION
# One timing update a grid point gives every port at once. An input's setup
# is the time of its capture edge less its setup slack, its hold the negative
# of its hold slack less that time, and an output's delay its arrival after
# the launch edge. The SDC's derates
# stay on, so that every arc carries the level's own on-chip variation, and
# clock uncertainty is left to the parent.
proc characterize {mode} {
  global clock_slews data_slews loads base_clock base_data base_load
  upvar #0 values values related related
  set_clock_uncertainty 0 [all_clocks]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {![$source is_top_level_port]} {
        error "views: clock [get_name $clock] is defined on [get_full_name $source], not on a port"
      }
      dict set clock_ports [get_name $clock] [get_full_name $source]
      dict set related [get_name $clock] [get_full_name $source]
    }
  }
  set inputs {}
  set outputs {}
  dict for {name clocks} $::views::port_clocks {
    if {[dict size $clocks] != 1} {
      error "views: $mode gives $name delays from several clocks ([dict keys $clocks]), which one arc can't hold"
    }
    set clock [lindex [dict keys $clocks] 0]
    if {![dict exists $clock_ports $clock]} {
      error "views: $name is timed against $clock, which has no port"
    }
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      dict set inputs $name [list [sta::get_port_pins_error pin $port] $clock]
    } else {
      dict set outputs $name [list [sta::get_port_pins_error pin $port] $clock]
    }
  }
  set output_ports [get_ports [dict keys $outputs]]

  set_input_transition [lindex $clock_slews $base_clock] [get_ports [dict values $clock_ports]]
  set_input_transition [lindex $data_slews $base_data] [get_ports [dict keys $inputs]]
  views::set_load [lindex $loads $base_load] $output_ports

  # PATH CHECK
  # At the middle of the grid every port's figures are compared with its
  # worst paths, which also give the capture and launch edges, the bounded
  # ports and the combinational paths.
  set combinational {}
  set mixed_inputs {}
  set mixed_outputs {}
  set setup_edge {}
  set hold_edge {}
  set launch_edges {}
  foreach {name entry} $inputs {
    lassign $entry pin clock
    set port [get_ports $name]
    set reached {}
    foreach path_end [find_timing_paths -from $port -to $output_ports -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      lappend reached [get_full_name [$path_end pin]]
    }
    foreach output $reached {
      dict set combinational $name $output 1
      dict set mixed_outputs $output 1
      dict set mixed_inputs $name 1
    }
    set count [expr {[llength [lsort -unique $reached]] + 2}]
    foreach side {max min} check {setup hold} {
      set worst [worst_register_end [list -from $port] $side $count]
      set property [get_property $pin slack_$side]
      if {$worst eq {}} {
        if {[finite $property] && ![dict exists $mixed_inputs $name]} {
          error "views: $mode $name has $check slack $property but no $check path"
        }
        continue
      }
      set slack [dict get $worst slack]
      if {![dict exists $mixed_inputs $name] && abs($slack - $property) > 0.01} {
        error [format "views: %s %s %s slack %.3f ps from its pin, %.3f ps from its worst path" $mode $name $check $property $slack]
      }
      if {![dict exists $worst capture_edge]} {
        error "views: $mode $name $check path to [dict get $worst pin] has no capture clock"
      }
      set edge [expr {[dict get $worst capture_edge] eq "^" ? "rising" : "falling"}]
      set required [dict get $worst required]
      set margin [dict get $worst margin]
      set latency [expr {[dict get $worst bounded] ? 0.0 : [dict get $worst latency]}]
      set reference [expr {$side eq "max" ? $required + $margin - $latency : $required - $margin - $latency}]
      if {[dict get $worst bounded]} {
        # A bound set with -ignore_clock_latency leaves the capture latency
        # out of the required time, though the path end still reports it.
        puts [format "views: %s %s %s is bounded by an exception (worst at %s, %.1f ps slack): the arc holds the path's delay and check without clock latency, and the parent must bound the port itself" \
          $mode $name $check [dict get $worst pin] $slack]
      }
      if {[dict exists $worst captured] && [dict get $worst captured] ne $clock} {
        puts "views: $mode $name is launched by $clock and captured by [dict get $worst captured], its arcs are held against $clock"
      }
      dict set ${check}_edge $name [list $edge [format %.3f $reference]]
    }
  }
  foreach {name entry} $outputs {
    lassign $entry pin clock
    foreach side {max min} {
      set worst [worst_clocked_end [list -to [get_ports $name]] $side]
      if {$worst eq {}} {
        continue
      }
      if {![dict exists $mixed_outputs $name]} {
        set arrival [dict get $worst arrival]
        set property [tcl::mathfunc::$side {*}[lmap rf {rise fall} {
          set value [get_property $pin arrival_${side}_$rf]
          expr {[finite $value] ? $value : ($side eq "max" ? -1e30 : 1e30)}
        }]]
        if {abs($arrival - $property) > 0.01} {
          error [format "views: %s %s %s arrival %.3f ps from its pin, %.3f ps from its worst path" $mode $name $side $property $arrival]
        }
      }
      set launch [expr {[dict get $worst launch_edge] eq "^" ? 0 : 1}]
      set launched [dict get $worst launched]
      if {$launched ne $clock} {
        puts "views: $mode $name is launched by $launched and sampled on $clock, its arcs are held against $launched"
      }
      dict set launch_edges $name $side [list $launched [ps [lindex [[get_clocks $launched] waveform] $launch]] \
        [expr {$launch ? "falling_edge" : "rising_edge"}]]
    }
  }
  dict for {input targets} $combinational {
    puts "views: $mode combinational paths from $input to [lsort [dict keys $targets]]"
  }

  # CHECKS
  # Each figure is kept at its place in its table, row by index 1 and column
  # by index 2.
  set clock_port_list [get_ports [dict values $clock_ports]]
  set input_port_list [get_ports [dict keys $inputs]]
  foreach clock_slew $clock_slews row [lsearch -all $clock_slews *] {
    set_input_transition $clock_slew $clock_port_list
    foreach data_slew $data_slews column [lsearch -all $data_slews *] {
      set_input_transition $data_slew $input_port_list
      set index [expr {$row * [llength $data_slews] + $column}]
      foreach {name entry} $inputs {
        set pin [lindex $entry 0]
        foreach check {setup hold} side {max min} {
          if {![dict exists [set ${check}_edge] $name]} {
            continue
          }
          lassign [dict get [set ${check}_edge] $name] edge reference
          foreach rf {rise fall} {
            if {[dict exists $mixed_inputs $name]} {
              set worst [worst_register_end [list -${rf}_from [get_ports $name]] $side \
                [expr {[dict size [dict get $combinational $name]] + 2}]]
              set slack [expr {$worst eq {} ? "INF" : [dict get $worst slack]}]
            } else {
              set slack [get_property $pin slack_${side}_$rf]
            }
            set value [expr {![finite $slack] ? "INF" : $check eq "setup" ? $reference - $slack : -$slack - $reference}]
            dict set values [list $mode $name ${check}_$edge [lindex $entry 1] ${rf}_constraint {}] $index $value
          }
        }
      }
    }
  }

  # CLOCK-TO-OUTPUT
  set_input_transition [lindex $data_slews $base_data] $input_port_list
  foreach load $loads column [lsearch -all $loads *] {
    views::set_load $load $output_ports
    load_parasitics
    foreach clock_slew $clock_slews row [lsearch -all $clock_slews *] {
      set_input_transition $clock_slew $clock_port_list
      set index [expr {$row * [llength $loads] + $column}]
      foreach {name entry} $outputs {
        set pin [lindex $entry 0]
        foreach side {max min} {
          if {![dict exists $launch_edges $name $side]} {
            continue
          }
          lassign [dict get $launch_edges $name $side] launched edge_time timing_type
          foreach rf {rise fall} {
            if {[dict exists $mixed_outputs $name]} {
              set worst [worst_clocked_end [list -${rf}_to [get_ports $name]] $side]
              set arrival [expr {$worst eq {} ? "INF" : [dict get $worst arrival]}]
            } else {
              set arrival [get_property $pin arrival_${side}_$rf]
            }
            set delay [expr {[finite $arrival] ? $arrival - $edge_time : "INF"}]
            dict set values [list $mode $name ${timing_type}_$side $launched cell_$rf {}] $index $delay
            dict set values [list $mode $name ${timing_type}_$side $launched ${rf}_transition {}] $index \
              [get_property $pin slew_${side}_$rf]
          }
        }
      }
    }
  }

  # COMBINATIONAL ARCS
  if {[dict size $combinational]} {
    set_input_transition [lindex $clock_slews $base_clock] $clock_port_list
    foreach load $loads column [lsearch -all $loads *] {
      views::set_load $load $output_ports
      load_parasitics
      foreach data_slew $data_slews row [lsearch -all $data_slews *] {
        set_input_transition $data_slew $input_port_list
        set index [expr {$row * [llength $loads] + $column}]
        dict for {input targets} $combinational {
          foreach output [dict keys $targets] {
            set pin [sta::get_port_pins_error pin [get_ports $output]]
            foreach side {max min} {
              foreach to_rf {rise fall} {
                foreach from_rf {rise fall} {
                  set path_end [lindex [find_timing_paths -${from_rf}_from [get_ports $input] -${to_rf}_to [get_ports $output] \
                    -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
                  set arrival [expr {$path_end eq "" ? "INF" : [ps [$path_end data_arrival_time]]}]
                  if {$path_end ne "" && ![dict get [path_figures $path_end] start_at_port]} {
                    error "views: $mode path from $input to $output starts inside the level"
                  }
                  dict set values [list $mode $output combinational_$side $input cell_$to_rf $from_rf] $index $arrival
                }
                dict set values [list $mode $output combinational_$side $input ${to_rf}_transition {}] $index \
                  [get_property $pin slew_${side}_$to_rf]
              }
            }
          }
        }
      }
    }
  }

  # PORTS WITHOUT ARCS
  set silent {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in [dict values $clock_ports]} {
      continue
    }
    if {![dict exists $setup_edge $name] && ![dict exists $hold_edge $name] && ![dict exists $combinational $name]} {
      lappend silent $name
    }
  }
  puts "views: $mode, inputs with neither a check nor a path: [expr {[llength $silent] ? [lsort -dictionary $silent] : "none"}]"
  set silent {}
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    if {![dict exists $launch_edges $name]} {
      set driven 0
      dict for {input targets} $combinational {
        if {[dict exists $targets $name]} {
          set driven 1
        }
      }
      if {!$driven} {
        lappend silent $name
      }
    }
  }
  puts "views: $mode, outputs with no arc: [expr {[llength $silent] ? [lsort -dictionary $silent] : "none"}]"
}

set values {}
set session_start [clock seconds]
characterize func
read_mode shift
characterize shift
puts "views: characterized in [expr {[clock seconds] - $session_start}] s"

# MERGE
# One set of arcs holds both modes: the larger setup and hold, the later late
# delay and the earlier early one. Delay arcs carry one value, so the SS and TT
# views take the late delays and transitions and the FF view the early ones,
# as the parent times setup at SS and hold at FF.
set delay_side [expr {$corner eq "FF" ? "min" : "max"}]
set tables {}
set arc_modes {}
dict for {key cells} $values {
  lassign $key mode pin type clock table from
  set list [lmap index [lsort -integer [dict keys $cells]] {dict get $cells $index}]
  set finite [llength [lmap value $list {expr {[finite $value] ? 1 : [continue]}}]]
  if {$finite == 0} {
    continue
  }
  if {$finite != [llength $list]} {
    error "views: $mode $pin $type $table from $clock has [expr {[llength $list] - $finite}] of [llength $list] grid points without a path"
  }
  if {[regexp {^(.*)_(min|max)$} $type -> type side]} {
    if {$side ne $delay_side} {
      continue
    }
    set pick $side
  } else {
    set pick max
  }
  set related_pin [expr {$type eq "combinational" ? $clock : [dict get $related $clock]}]
  set merged [list $pin $type $related_pin $table]
  if {$type eq "combinational" && [string match cell_* $table]} {
    set to_rf [string range $table 5 end]
    dict set senses [lrange $merged 0 2] [expr {$from eq $to_rf ? "positive" : "negative"}] 1
  }
  if {[dict exists $tables $merged]} {
    set list [lmap old [dict get $tables $merged] new $list {expr {$pick eq "max" ? max($old, $new) : min($old, $new)}}]
  }
  dict set tables $merged $list
  dict set arc_modes $pin $mode 1
}

# TABLES
# Rows follow index 1 (the clock slew, or the data slew of a combinational
# arc), columns index 2.
set data_file $work/${top}_$corner.tables
set channel [open $data_file w]
puts $channel "index clock_slew $clock_slews"
puts $channel "index data_slew $data_slews"
puts $channel "index load $loads"
dict for {merged list} $tables {
  lassign $merged pin type related_pin table
  set sense -
  if {$type eq "combinational"} {
    set found [dict get $senses [lrange $merged 0 2]]
    set sense [expr {[dict size $found] == 2 ? "non_unate" : "[lindex [dict keys $found] 0]_unate"}]
  }
  puts $channel "arc $pin $type $related_pin $sense $table [lmap value $list {format %.3f $value}]"
}
close $channel

set single {}
dict for {pin modes} $arc_modes {
  if {[dict size $modes] == 1} {
    lappend single "$pin ([dict keys $modes])"
  }
}
puts "views: ports with arcs in one mode only: [expr {[llength $single] ? [join [lsort -dictionary $single] {, }] : "none"}]"

# LIBERTY
set liberty $view_dir/${top}_$corner.lib
set wrapper $work/${top}_${corner}_wrapper.v
exec python3 [file join [file dirname [info script]] liberty_tables.py] $work/${top}_${corner}_skeleton.lib $data_file \
  $liberty --wrapper $wrapper >@ stdout 2>@ stderr

# READ BACK
# The view must load and link in OpenSTA beside the kit's libraries with no
# warning, one instance in a wrapper.
set commands [list "suppress_msg 1212"]
foreach file $::views::liberty_files {
  lappend commands "read_liberty $file"
}
lappend commands "puts {views: model}" "read_liberty $liberty" "read_verilog $wrapper" "link_design ${top}_wrapper" \
  {puts "views: linked [llength [get_cells *]] instance"}
set output [exec sta -no_init -exit << [join $commands \n] 2>@1]
set tail [string range $output [string first "views: model" $output] end]
if {[regexp -line {^.*(Warning|Error).*$} $tail line] || ![string match "*views: linked 1 instance*" $tail]} {
  error "views: $liberty does not read back cleanly: [string trim $tail]"
}
puts "views: $liberty reads back and links"
