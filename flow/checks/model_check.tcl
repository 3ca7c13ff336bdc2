set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(MODEL_LEVEL)
set dir $::env(MODEL_DIR)
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set out $::env(MODEL_OUT)
set started [clock seconds]
file mkdir $out
set name ${level}_${corner}_$mode
set report [open $out/$name.rpt w]
set failures {}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set view [setting MODEL_VIEW $dir/${level}_$corner.lib]
set block_dir [setting MODEL_BLOCK_DIR [file dirname $dir]]
set slews [setting MODEL_SLEWS {5 50 154 250 320}]
set clock_slews [setting MODEL_CLOCK_SLEWS {25 45}]
set loads [setting MODEL_LOADS {2 8 40}]
set bounds [setting MODEL_BOUNDS {setup 5 hold 5 clock_to_output 5}]
set sample_size [setting MODEL_SAMPLE 4]

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {what detail} {
  lappend ::failures $what
  say "FAIL $what: $detail"
}

proc finish {} {
  set elapsed [expr {[clock seconds] - $::started}]
  say "session time $elapsed s"
  set kinds [lsort -unique $::failures]
  if {[llength $::failures]} {
    say "FAIL model_check $::name: [llength $::failures] failures ([join $kinds {, }])"
  } else {
    say "PASS model_check $::name: $::compared comparisons on $::port_count port bits, worst difference [format %.2f $::worst_difference] ps"
  }
  close $::report
  exit [expr {[llength $::failures] ? 1 : 0}]
}
set compared 0
set port_count 0
set worst_difference 0.0

# The warnings and errors of a command, as text
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\n[expr {[string match Error* $message] ? "" : "Error: "}]$message"
  }
  return [string trim $text]
}

if {$mode ni {func shift} || $corner ni {SS TT FF} || $level ni {dce_slice dce_top}} {
  fail arguments "level $level, mode $mode and corner $corner"
  finish
}
foreach {kind bound} $bounds {
  if {$kind ni {setup hold clock_to_output} || ![string is double -strict $bound]} {
    fail arguments "bound \"$kind $bound\" in MODEL_BOUNDS"
  }
}
foreach list {slews clock_slews loads} {
  if {![llength [set $list]]} {
    fail arguments "no $list"
  }
  foreach value [set $list] {
    if {![string is double -strict $value] || $value <= 0} {
      fail arguments "$list holds \"$value\""
    }
  }
}
if {[llength $failures]} {
  finish
}
say "model check of $level, corner $corner, mode $mode"
say "data slews $slews ps, clock slews $clock_slews ps, loads $loads fF, bounds $bounds"

# SESSION
sta::set_thread_count 4
suppress_msg 1212 1010
source $root/flow/$level/config.tcl

# INPUTS
set netlist $dir/7_final.v
set spef $dir/${level}_$corner.spef
set inputs [list netlist $netlist parasitics $spef view $view]
set block_views {}
foreach master $macro_masters {
  if {![file exists $::env(PLATFORM_DIR)/lib/NLDM/$master.lib]} {
    lappend block_views $block_dir/$master/${master}_$corner.lib
    lappend inputs "$master view" $block_dir/$master/${master}_$corner.lib
  }
}
foreach {what path} $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail inputs "$what $path is missing or empty"
  } else {
    say [format "input %-18s %s (%d bytes, %s)" $what $path [file size $path] \
      [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]]
  }
}
if {[llength $failures]} {
  finish
}

# LIBERTY
# The clock gates' falling arc loses its condition, as in flat_timing.tcl:
# with scan_en at 1 in shift the condition disables the gate's only arc and
# leaves its registers unclocked. Each session writes its copy under a name of
# its own and renames it, since another session may be writing the same file.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set gate_arc {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $out/liberty
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
  }
  set seq asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  set stream [open $lib_dir/$seq]
  set text [read $stream]
  close $stream
  if {![regsub -all $gate_arc $text {\1} text]} {
    fail liberty "$seq has no clock gate arc to mend"
  }
  set stream [open $out/liberty/$seq.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $out/liberty/$seq.[pid] $out/liberty/$seq
  read_liberty $out/liberty/$seq
}
foreach master $macro_masters {
  if {[file exists $lib_dir/$master.lib]} {
    read_liberty $lib_dir/$master.lib
  }
}
foreach path $block_views {
  read_liberty $path
}

set stream [open $view]
set head [read $stream 4096]
close $stream
if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> view_library]} {
  fail view "no library name in the first 4 kB of $view"
  finish
}
set message [captured {read_liberty $view}]
if {[regexp -line {^Error.*$} $message line]} {
  fail view $line
  finish
}
set view_cell [get_lib_cells -quiet $view_library/$top]
if {![llength $view_cell]} {
  fail view "library $view_library in $view has no cell $top"
  finish
}

# FLAT NETLIST
set message [captured {
  read_verilog $netlist
  link_design $top
}]

# Physical cells (taps) have no Liberty and become black boxes, which is
# harmless only while nothing is connected to them. The timer names one
# instance of each.
set black_boxes {}
foreach line [split $message \n] {
  if {[regexp {module (\S+) not found\. Creating black box for \S+\.$} $line -> master]} {
    lappend black_boxes $master
  } elseif {[regexp {^(Error|Warning)} $line]} {
    fail link $line
    finish
  }
}
foreach master [lsort -unique $black_boxes] {
  set instances [get_cells -hierarchical -filter "ref_name == $master" *]
  set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $instances]]
  if {[llength $nets]} {
    fail link "instances of $master have no Liberty cell but are connected, to [get_full_name [lindex $nets 0]] among others"
    finish
  }
  say "link: [llength $instances] unconnected instances of $master without timing"
}
set cell_count [llength [get_cells -hierarchical *]]
say "flat netlist: $cell_count instances"
if {$cell_count == 0} {
  fail link "$netlist gives no instances"
  finish
}

# PARASITICS
# The divider is the file's own. The file is read again after every change of
# load, because a net's reduced model keeps the port load that it was built with.
proc read_parasitics {} {
  set stream [open $::spef]
  set divider ""
  while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  if {$divider eq ""} {
    fail spef "$::spef has no DIVIDER in its header"
    finish
  }
  sta::set_path_divider $divider
  set message [captured {read_spef $::spef}]
  sta::set_path_divider /
  set problems [regexp -all -line -inline {^.*(?:Error|Warning).*$} $message]
  if {[llength $problems]} {
    fail spef "$::spef gave [llength $problems] errors or warnings, first: [lindex $problems 0]"
    finish
  }
}
read_parasitics

# CONSTRAINTS
# The level's SDC is read as it stands, but its port delays are only noted:
# each port keeps the clock of its delays and is given 0 after that clock's
# edge on both sides. Driving cells are skipped, because the timer prefers a
# driving cell to an input transition. Case analysis is noted for the model.
namespace eval ::model_check {
  variable recording 0
  variable port_clocks {}
  variable cases {}
  variable drives 0
}
rename ::sta::set_input_delay_cmd ::model_check::input_delay_cmd
rename ::sta::set_output_delay_cmd ::model_check::output_delay_cmd
rename ::sta::set_drive_cell_cmd ::model_check::drive_cell_cmd
rename ::sta::set_case_analysis_cmd ::model_check::case_analysis_cmd

proc ::model_check::note {direction pin clock clock_edge} {
  variable port_clocks
  set clock_name [expr {$clock eq "NULL" ? "" : [sta::get_name $clock]}]
  set port [sta::get_full_name $pin]
  set entry [list $clock_name $clock_edge]
  set entries [expr {[dict exists $port_clocks $direction $port] ? [dict get $port_clocks $direction $port] : {}}]
  if {$entry ni $entries} {
    dict set port_clocks $direction $port [linsert $entries end $entry]
  }
}

proc ::sta::set_input_delay_cmd {pin rf clock clock_edge reference source network side add delay} {
  if {$::model_check::recording} {
    ::model_check::note input $pin $clock $clock_edge
  } else {
    ::model_check::input_delay_cmd $pin $rf $clock $clock_edge $reference $source $network $side $add $delay
  }
}

proc ::sta::set_output_delay_cmd {pin rf clock clock_edge reference source network side add delay} {
  if {$::model_check::recording} {
    ::model_check::note output $pin $clock $clock_edge
  } else {
    ::model_check::output_delay_cmd $pin $rf $clock $clock_edge $reference $source $network $side $add $delay
  }
}

proc ::sta::set_drive_cell_cmd {args} {
  if {$::model_check::recording} {
    incr ::model_check::drives
  } else {
    ::model_check::drive_cell_cmd {*}$args
  }
}

proc ::sta::set_case_analysis_cmd {pin value} {
  if {$::model_check::recording} {
    dict set ::model_check::cases [sta::get_full_name $pin] $value
  }
  ::model_check::case_analysis_cmd $pin $value
}

set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
foreach variable {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($variable) [set ::$variable]
}
set ::timing_model_view 1
set ::clock_tree_built 1
cd $root
set ::model_check::recording 1
set message [captured {source constraints/$level.sdc}]
set ::model_check::recording 0
if {[regexp -line {^Error.*$} $message line]} {
  fail sdc $line
  finish
}
foreach line [regexp -all -line -inline {^Warning.*$} $message] {
  say "sdc $line"
}
if {$::model_check::drives} {
  say "sdc: $::model_check::drives driving cell settings skipped"
}

# CLOCKS
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  set sources {}
  foreach pin [$clock sources] {
    if {![$pin is_top_level_port]} {
      fail clocks "clock [get_name $clock] has its source on [get_full_name $pin], not on a port"
      continue
    }
    lappend sources [get_full_name $pin]
  }
  set waveform {}
  foreach edge [$clock waveform] {
    lappend waveform [sta::time_sta_ui $edge]
  }
  dict set clocks [get_name $clock] [list [get_property $clock period] $waveform $sources]
  lappend clock_ports {*}$sources
  say [format "clock %-9s period %7.1f ps, waveform {%s}, on %s" [get_name $clock] [get_property $clock period] \
    [join [lmap edge $waveform {format %.1f $edge}] " "] [join $sources ", "]]
}
if {![dict size $clocks]} {
  fail clocks "the SDC creates no clock"
}
foreach {port value} $::model_check::cases {
  say "case analysis $port = $value"
}
if {[llength $failures]} {
  finish
}

# PORTS
proc port_names {direction} {
  lsort [lmap port [get_ports -quiet -filter "direction == $direction" *] {get_full_name $port}]
}
set flat_inputs [port_names input]
set flat_outputs [port_names output]
if {[llength [port_names inout]]} {
  fail ports "bidirectional ports [port_names inout] are not compared"
}
set data_inputs [lmap port $flat_inputs {expr {$port in $clock_ports ? [continue] : $port}}]
set data_input_set [dict create {*}[concat {*}[lmap port $data_inputs {list $port 1}]]]
foreach direction {input output} {
  set listed {}
  foreach port [expr {$direction eq "input" ? $data_inputs : $flat_outputs}] {
    if {![dict exists $::model_check::port_clocks $direction $port] && ![dict exists $::model_check::cases $port]} {
      lappend listed $port
    }
  }
  if {[llength $listed]} {
    say "no $direction delay in the SDC: [llength $listed] ports, [lrange $listed 0 9]"
  }
}

proc period_of {direction port} {
  if {![dict exists $::model_check::port_clocks $direction $port]} {
    return 0.0
  }
  set clock [lindex [dict get $::model_check::port_clocks $direction $port] 0 0]
  expr {$clock eq "" ? 0.0 : [lindex [dict get $::clocks $clock] 0]}
}

# Port delays of 0 after each port's clock edge, no uncertainty, and the
# session's slews and loads; the same on both sides.
proc port_delays {direction} {
  if {![dict exists $::model_check::port_clocks $direction]} {
    return
  }
  dict for {port entries} [dict get $::model_check::port_clocks $direction] {
    set add {}
    foreach entry $entries {
      lassign $entry clock clock_edge
      set options [expr {$clock eq "" ? {} : [list -clock $clock]}]
      if {$clock_edge eq "fall"} {
        lappend options -clock_fall
      }
      set_${direction}_delay {*}$options {*}$add 0 [get_ports $port]
      set add -add_delay
    }
  }
}

proc constrain {} {
  port_delays input
  port_delays output
  set_clock_uncertainty 0 [all_clocks]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# FIGURES
# Per port bit, data edge and condition: for inputs the setup margin (period
# less the worst setup slack) and the hold margin (less the worst hold slack),
# for outputs the clock-to-output time, late at SS and TT, early at FF.
#
# At the first condition every input figure comes from a path search, which
# also tells which figures exist: the slack property of an input without a
# load reads 0 where there is no path. Later conditions read the pin
# properties, and a sample of them is checked against path searches.
set output_side [expr {$corner eq "FF" ? "min" : "max"}]

proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}

proc property_figure {pin figure port edge} {
  switch $figure {
    setup {
      set slack [number [get_property $pin slack_max_$edge]]
      return [expr {$slack eq "" ? "" : [period_of input $port] - $slack}]
    }
    hold {
      set slack [number [get_property $pin slack_min_$edge]]
      return [expr {$slack eq "" ? "" : -$slack}]
    }
  }
}

# Clock-to-output comes from path searches alone, because an output's
# arrival property also holds paths from the data inputs, clocked or not.
# Paths from data inputs are passed over, and the search widens until a path
# from a clock is found or none is left.
proc clock_to_output {port_object edge} {
  set count 8
  while {$count <= 512} {
    set ends [find_timing_paths -${edge}_to $port_object -path_delay $::output_side -unique_paths_to_endpoint \
      -group_path_count $count -endpoint_path_count $count]
    set found ""
    set skipped 0
    foreach end $ends {
      set start [get_property $end startpoint]
      if {[$start is_top_level_port] && [dict exists $::data_input_set [get_full_name $start]]} {
        incr skipped
        continue
      }
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {$found eq "" || ($::output_side eq "max" ? $arrival > $found : $arrival < $found)} {
        set found $arrival
      }
    }
    if {$found ne "" || $skipped < $count} {
      return $found
    }
    set count [expr {$count * 4}]
  }
  fail query "[get_full_name $port_object] $edge: more than 512 paths from data inputs ahead of any path from a clock"
  return ""
}

# A path that ends at a set_max_delay bound counts from that bound (its
# required time plus the check's own margin) rather than from the period, and
# its port is searched again at every condition, since its pin property mixes
# the two. Each search returns the figure and whether a bound took part.
proc path_figure {figure port edge} {
  set port_object [get_ports $port]
  if {$figure eq "clock_to_output"} {
    return [list [clock_to_output $port_object $edge] 0]
  }
  set side [dict get {setup max hold min} $figure]
  set ends [find_timing_paths -${edge}_from $port_object -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  set found ""
  set bounded 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$figure eq "hold"} {
      set value [expr {-$slack}]
    } elseif {[$end is_path_delay]} {
      set bounded 1
      set value [expr {[sta::time_sta_ui [$end data_required_time]] + [sta::time_sta_ui [$end margin]] - $slack}]
    } else {
      set value [expr {[get_property [$end target_clk] period] - $slack}]
    }
    if {$found eq "" || $value > $found} {
      set found $value
    }
  }
  return [list $found $bounded]
}

proc describe {condition} {
  lassign $condition slew clock_slew load
  return "slew=$slew clock=$clock_slew load=$load"
}

proc shown {value} {
  if {$value eq ""} {
    return none
  }
  format %.2f $value
}

proc agree {property path} {
  expr {$property ne "" && abs($property - $path) <= 0.01}
}

set queries 0
proc measure {side} {
  set inputs {}
  foreach port $::data_inputs {
    set pin [sta::find_pin $port]
    lappend inputs setup $port $pin hold $port $pin
  }
  set outputs {}
  foreach port $::flat_outputs {
    lappend outputs clock_to_output $port [sta::find_pin $port]
  }
  set first 1
  foreach load $::loads {
    set_load $load [get_ports $::flat_outputs]
    if {$side eq "flat"} {
      read_parasitics
    }
    foreach clock_slew $::clock_slews {
      set_input_transition $clock_slew [get_ports $::clock_ports]
      foreach slew $::slews {
        set_input_transition $slew [get_ports $::data_inputs]
        sta::find_requireds
        if {$slew eq [lindex $::slews 0]} {
          take_figures $side $outputs [list - $clock_slew $load] $first
        }
        take_figures $side $inputs [list $slew $clock_slew $load] $first
        if {$first && $side eq "flat"} {
          set ::sample [choose_sample]
        }
        set first 0
      }
    }
  }
}

proc take_figures {side items condition first} {
  upvar #0 figures figures exists exists bounded bounded
  foreach {figure port pin} $items {
    foreach edge {rise fall} {
      set key $side,$figure,$port,$edge
      if {$figure eq "clock_to_output"} {
        set value [lindex [path_figure $figure $port $edge] 0]
        incr ::queries
        set exists($key) [expr {$value ne ""}]
      } elseif {$first || $bounded($key)} {
        lassign [path_figure $figure $port $edge] value bounded($key)
        incr ::queries
        set exists($key) [expr {$value ne ""}]
        if {$value ne "" && !$bounded($key) && ![agree [property_figure $pin $figure $port $edge] $value]} {
          fail query "$side $figure $port $edge [describe $condition]: pin property\
            [shown [property_figure $pin $figure $port $edge]], path search [shown $value]"
        }
      } elseif {$exists($key)} {
        set value [property_figure $pin $figure $port $edge]
      } else {
        set value ""
      }
      set figures($key,$condition) $value
    }
  }
  if {!$first && $figure ne "clock_to_output"} {
    confirm $side $condition
  }
}

proc confirm {side condition} {
  upvar #0 figures figures exists exists bounded bounded
  foreach {figure port} $::sample {
    foreach edge {rise fall} {
      if {!$exists($side,$figure,$port,$edge) || $bounded($side,$figure,$port,$edge)} {
        continue
      }
      if {![info exists figures($side,$figure,$port,$edge,$condition)]} {
        continue
      }
      set property $figures($side,$figure,$port,$edge,$condition)
      set path [lindex [path_figure $figure $port $edge] 0]
      incr ::queries
      if {$path eq "" || ![agree $property $path]} {
        fail query "$side $figure $port $edge [describe $condition]: pin property [shown $property], path search [shown $path]"
      }
    }
  }
}

# The sample: ports spread evenly over each sorted list, among those with the
# figure on the flat side.
set sample {}
proc choose_sample {} {
  upvar #0 exists exists
  set chosen {}
  foreach figure {setup hold} {
    set timed [lmap port $::data_inputs {expr {$exists(flat,$figure,$port,rise) || $exists(flat,$figure,$port,fall) ? $port : [continue]}}]
    set count [llength $timed]
    set picks [expr {min($::sample_size, $count)}]
    for {set index 0} {$index < $picks} {incr index} {
      lappend chosen $figure [lindex $timed [expr {($index * $count) / $picks}]]
    }
  }
  return $chosen
}

# FLAT SIDE
constrain
set flat_started [clock seconds]
measure flat
say "sample for path searches at every condition: [expr {[llength $sample] / 2}] input figures"
say "flat side: [expr {[clock seconds] - $flat_started}] s for [expr {[llength $slews] * [llength $clock_slews] * [llength $loads]}] conditions"
set bounded_ports [lsort -unique [lmap key [array names bounded flat,*] {expr {$bounded($key) ? [lindex [split $key ,] 2] : [continue]}}]]
if {[llength $bounded_ports]} {
  say "setup paths at a set_max_delay bound, which the view cannot hold: [join $bounded_ports { }]"
}

# ANNOTATION
# Drivers with no load have no parasitics, and are left out.
set message [captured {report_parasitic_annotation -report_unannotated}]
set unannotated {}
foreach line [lrange [split $message \n] 1 end] {
  set pin_name [string trim $line]
  if {![regexp {^\S+$} $pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    lappend unannotated $pin_name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $pin_name
  }
}
if {![regexp {Found (\d+) partially unannotated} $message -> partial]} {
  fail spef "no annotation summary from the timer"
} elseif {$partial > 0} {
  fail spef "$partial drivers partially annotated"
}
if {[llength $unannotated]} {
  fail spef "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
}

# MODEL WRAPPER
# One instance of the view's cell, each pin on a port of its own name.
proc verilog_name {name} {
  expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\$name "}
}

set view_inputs {}
set view_outputs {}
set declarations {}
set connections {}
set iterator [$view_cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    fail view "pin [get_name $port] of $top is $direction"
    continue
  }
  set port_name [get_name $port]
  set range ""
  set bits [list $port_name]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [get_name [$members next]]
    }
    $members finish
    regexp {\[(\d+)\]$} [lindex $bits 0] -> from
    regexp {\[(\d+)\]$} [lindex $bits end] -> to
    set range "\[$from:$to\] "
  }
  lappend view_${direction}s {*}$bits
  lappend declarations "  $direction $range[verilog_name $port_name];"
  lappend connections ".[verilog_name $port_name]([verilog_name $port_name])"
}
$iterator finish

set wrapper $out/work/$name.v
file mkdir $out/work
set stream [open $wrapper w]
set port_list [lmap line $declarations {lindex [regexp -inline {(\S+) ?;$} $line] 1}]
puts $stream "module ${top}_model ([join $port_list {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $top view ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

set missing_in_view {}
foreach port [concat $flat_inputs $flat_outputs] {
  if {$port ni [concat $view_inputs $view_outputs]} {
    lappend missing_in_view $port
  }
}
set missing_in_flat {}
foreach port [concat $view_inputs $view_outputs] {
  if {$port ni [concat $flat_inputs $flat_outputs]} {
    lappend missing_in_flat $port
  }
}
if {[llength $missing_in_view]} {
  fail ports "[llength $missing_in_view] ports of the netlist have no pin in the view, first [lrange $missing_in_view 0 4]"
}
foreach port $clock_ports {
  if {$port in $missing_in_view} {
    fail ports "the view has no pin for the clock port $port"
    finish
  }
}

# Supply pins of the view have no port in the netlist, and no arcs.
set arc_pins {}
foreach arc_set [$view_cell timing_arc_sets] {
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} {
      dict set arc_pins [get_name $end] 1
    }
  }
}
set timed_extra [lmap port $missing_in_flat {expr {[dict exists $arc_pins $port] ? $port : [continue]}}]
set plain_extra [lmap port $missing_in_flat {expr {[dict exists $arc_pins $port] ? [continue] : $port}}]
if {[llength $timed_extra]} {
  fail ports "[llength $timed_extra] pins of the view with arcs have no port in the netlist, first [lrange $timed_extra 0 4]"
}
if {[llength $plain_extra]} {
  say "view pins without arcs and without a port in the netlist: [join $plain_extra { }]"
}
foreach port [lsort [concat $flat_inputs $flat_outputs]] {
  set flat_direction [expr {$port in $flat_inputs ? "input" : "output"}]
  if {($port in $view_inputs && $flat_direction ne "input") || ($port in $view_outputs && $flat_direction ne "output")} {
    fail ports "$port is an $flat_direction of the netlist but not of the view"
  }
}

# MODEL SIDE
# The script that the SDC sources keeps the flat design's pin handles, which
# the link below frees and may hand out again, so its list is cleared.
set message [captured {
  read_verilog $wrapper
  link_design ${top}_model
}]
if {[regexp -line {^(Error|Warning).*$} $message line]} {
  fail link "wrapper: $line"
  finish
}
set instances [get_cells *]
if {[llength $instances] != 1 || [get_property $instances is_hierarchical] || [get_property $instances liberty_cell] ne $view_cell} {
  fail link "the wrapper's instance is not the cell $top of $view"
  finish
}
if {[info exists ::clock_arrival::referenced]} {
  set ::clock_arrival::referenced {}
}
unset_timing_derate
dict for {clock settings} $clocks {
  lassign $settings period waveform sources
  create_clock -name $clock -period $period -waveform $waveform [get_ports $sources]
}
dict for {port value} $::model_check::cases {
  set_case_analysis $value [get_ports $port]
}
constrain
set model_started [clock seconds]
measure model
say "model side: [expr {[clock seconds] - $model_started}] s"
say "path searches: $queries on both sides, pin properties within 0.01 ps of them unless listed above"

# COMPARISON
set input_conditions {}
set output_conditions {}
foreach load $loads {
  foreach clock_slew $clock_slews {
    lappend output_conditions [list - $clock_slew $load]
    foreach slew $slews {
      lappend input_conditions [list $slew $clock_slew $load]
    }
  }
}

set timed_ports {}
set worst {}
set counts {}
foreach {figure ports} [list setup $data_inputs hold $data_inputs clock_to_output $flat_outputs] {
  set bound [dict get $bounds $figure]
  foreach port $ports {
    if {$port in $missing_in_view} {
      continue
    }
    foreach edge {rise fall} {
      foreach condition [expr {$figure eq "clock_to_output" ? $output_conditions : $input_conditions}] {
        set flat $figures(flat,$figure,$port,$edge,$condition)
        set model $figures(model,$figure,$port,$edge,$condition)
        if {$flat eq "" && $model eq ""} {
          continue
        }
        dict set timed_ports $port 1
        incr compared
        if {$flat eq "" || $model eq ""} {
          set difference none
        } else {
          set difference [expr {$model - $flat}]
          if {abs($difference) > $worst_difference} {
            set worst_difference [expr {abs($difference)}]
          }
          if {![dict exists $worst $port] || abs($difference) > abs([lindex [dict get $worst $port] end])} {
            dict set worst $port [list $figure $edge $condition $flat $model $difference]
          }
          if {abs($difference) <= $bound} {
            continue
          }
          set difference [format %+.2f $difference]
        }
        lappend failures $figure
        dict incr counts $figure
        puts $report "FAIL $figure $port $edge [describe $condition] flat=[shown $flat] model=[shown $model] diff=$difference"
      }
    }
  }
}
set port_count [dict size $timed_ports]

dict for {figure count} $counts {
  say "$figure: $count comparisons outside [dict get $bounds $figure] ps or with a path on one side only"
}
set untimed [lmap port [concat $data_inputs $flat_outputs] {expr {[dict exists $timed_ports $port] || $port in $missing_in_view ? [continue] : $port}}]
if {[llength $untimed]} {
  say "no paths on either side: [llength $untimed] ports, [join $untimed { }]"
}

say ""
say "worst ten port bits by difference, model less flat, in ps"
say [format "%-30s %-16s %-5s %6s %6s %5s %9s %9s %8s" port figure edge slew clock load flat model diff]
set ranked [lsort -real -decreasing -index 1 [lmap {port entry} $worst {list $port [expr {abs([lindex $entry end])}]}]]
foreach pair [lrange $ranked 0 9] {
  set port [lindex $pair 0]
  lassign [dict get $worst $port] figure edge condition flat model difference
  lassign $condition slew clock_slew load
  say [format "%-30s %-16s %-5s %6s %6s %5s %9.2f %9.2f %+8.2f" $port $figure $edge $slew $clock_slew $load \
    $flat $model $difference]
}
say ""
if {$compared == 0} {
  fail compared "no port bit has a path on either side"
}
finish
