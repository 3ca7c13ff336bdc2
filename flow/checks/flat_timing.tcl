set root [file normalize [file join [file dirname [info script]] .. ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slice_run $::env(SLICE_RUN)
set top_run $::env(TOP_RUN)
set out $::env(FLAT_OUT)
set view [expr {[info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : "flat"}]
set run_name [expr {$view eq "own" ? "own_${mode}_$corner" : "${mode}_$corner"}]
file mkdir $out
set report [open $out/$run_name.rpt w]
set failures {}

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {what detail} {
  lappend ::failures $what
  say "FAIL $what: $detail"
}

proc finish {} {
  set title [expr {$::view eq "own" ? "flat_timing own" : "flat_timing"}]
  if {[llength $::failures]} {
    say "$title $::mode $::corner: FAIL ([join [lsort -unique $::failures] {, }])"
  } else {
    say "$title $::mode $::corner: PASS"
  }
  close $::report
  exit [expr {[llength $::failures] ? 1 : 0}]
}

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

if {$mode ni {func shift} || $corner ni {SS TT FF} || $view ni {flat own}} {
  fail arguments "view $view, mode $mode and corner $corner, expected flat or own, func or shift and SS, TT or FF"
  finish
}
if {$view eq "own"} {
  say "own timing of dce_top with four dce_slice timing models, mode $mode, corner $corner"
} else {
  say "flat timing of dce_top with four dce_slice netlists, mode $mode, corner $corner"
}

# SESSION
sta::set_thread_count 4
suppress_msg 1212

# clk and ring_clk have no common period, and their crossings are bounded by
# set_max_delay, so the timer's warning on each search says nothing new.
suppress_msg 1010

# INPUTS
# The own view is what the top's sign-off run times: the top's netlist and
# parasitics, with each slice by its Liberty.
if {$view eq "own"} {
  set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]
  set inputs [list \
    slice_liberty $slice_lib \
    top_netlist $top_run/layout/final.v \
    top_spef $top_run/parasitics/$corner.spef]
} else {
  set inputs [list \
    slice_netlist $slice_run/layout/final.v \
    slice_spef $slice_run/parasitics/$corner.spef \
    top_netlist $top_run/layout/final.v \
    top_spef $top_run/parasitics/$corner.spef]
}
foreach {name path} $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail inputs "$name $path is missing or empty"
  } else {
    say [format "input %-14s %s (%d bytes, %s)" $name $path [file size $path] \
      [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]]
  }
}
if {[llength $failures]} {
  finish
}

# LIBERTY
# The SEQ views lose the condition on the clock gates' falling arc, because
# with scan_en held at 1 in shift the condition disables the default arc and
# the gate passes no rising edge, which leaves its registers unclocked. The
# mended copies go to the output folder.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set gate_arc {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $out/liberty
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
  }
  set seq asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  set stream [open $lib_dir/$seq]
  set text [read $stream]
  close $stream
  set mended [regsub -all $gate_arc $text {\1} text]
  if {!$mended} {
    fail liberty "$seq has no clock gate arc to mend"
  }
  set stream [open $out/liberty/$seq w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $out/liberty/$seq
}
set macros {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
lappend macros dce_slice
if {$view eq "own"} {
  set message [captured {read_liberty $slice_lib}]
  if {[regexp -line {^Error.*$} $message line] || ![llength [get_lib_cells -quiet */dce_slice]]} {
    fail liberty "$slice_lib gives no dce_slice cell[expr {$message eq "" ? "" : ", $line"}]"
    finish
  }
}

# NETLISTS
set message [captured {
  if {$view eq "flat"} {
    read_verilog $slice_run/layout/final.v
  }
  read_verilog $top_run/layout/final.v
  link_design dce_top
}]
if {[regexp -line {^(Error|Warning).*$} $message line]} {
  fail link $line
  finish
}
set slices {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "dce_slice"} {
    lappend slices [get_full_name $instance]
  }
}
set slices [lsort $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  fail link "slice instances are \"$slices\", expected u_slice0 to u_slice3"
  finish
}

# PARASITICS
# Every slice copy gets the slice's own parasitics under its instance. The
# divider is each file's own, since a flat layout's names may hold slashes.
proc read_parasitics {} {
  set files [list {} $::top_run/parasitics/$::corner.spef]
  foreach slice [expr {$::view eq "flat" ? $::slices : {}}] {
    lappend files $slice $::slice_run/parasitics/$::corner.spef
  }
  foreach {path file} $files {
    set stream [open $file]
    set divider ""
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
      }
    }
    close $stream
    if {$divider eq ""} {
      fail spef "$file has no DIVIDER in its header"
      continue
    }
    sta::set_path_divider $divider
    set message [captured {
      if {$path eq ""} {
        read_spef $file
      } else {
        read_spef -path $path $file
      }
    }]
    sta::set_path_divider /
    set problems [regexp -all -line -inline {^.*(?:Error|Warning).*$} $message]
    if {[llength $problems]} {
      fail spef "$file[expr {$path eq "" ? "" : " under $path"}] gave [llength $problems] errors or warnings, first: [lindex $problems 0]"
    }
  }
}
read_parasitics
if {[llength $failures]} {
  finish
}

# REGISTER SCOPE
# Port delays count from the mean clock arrival at one level's own registers,
# as in that level's sign-off run, where a slice is a macro. While the top's
# constraints are read, register queries see only the top's registers, and
# later each slice's in turn. Memories and slice models are left out in both
# views, as sign-off leaves out every block, although the timer counts a cell
# with setup checks as a register.
set register_scope [sta::top_instance]
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_flat {*}$args]
  if {$::register_scope eq ""} {
    return $found
  }
  set pins [expr {[lsearch -regexp $args {^-(clock|data|output)_pins$}] >= 0}]
  set kept {}
  foreach object $found {
    set instance [expr {$pins ? [$object instance] : $object}]
    if {[$instance parent] eq $::register_scope && [get_property $instance ref_name] ni $::macros} {
      lappend kept $object
    }
  }
  return $kept
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}
set ::clock_tree_built 1
cd $root
set message [captured {source constraints/dce_top.sdc}]
if {[regexp -line {^Error.*$} $message line]} {
  fail sdc $line
  finish
}
foreach line [regexp -all -line -inline {^Warning.*$} $message] {
  say "sdc $line"
}
set register_scope ""
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's constraints derate each slice as one cell. Flat, the slices' tag
# macros, whose views are typical only, need the slice's own 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Read again after the constraints, because the loads they set do not reach
# nets whose reduced models were built for the reference pins.
read_parasitics

foreach name [lsort [array names ::clock_arrival::chosen]] {
  say "port reference [lindex [split $name ,] 0] at [lindex [split $name ,] 1]"
}

# ANNOTATION
# Drivers with no load have no parasitics, and are left out.
set message [captured {report_parasitic_annotation -report_unannotated}]
set unannotated {}
foreach line [lrange [split $message \n] 1 end] {
  set name [string trim $line]
  if {![regexp {^\S+$} $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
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

# CONSTRAINED ENDPOINTS
# In the own view, a slice input that the model gives no check is an
# unconstrained endpoint. That is for the top's sign-off to judge, so it is
# listed here only.
set message [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
if {$message ne "" && $view eq "own"} {
  say "check_setup in the own view: [lindex [split $message \n] 0]"
} elseif {$message ne ""} {
  set lines [split $message \n]
  fail constrained "check_setup is not clean, [lindex $lines 0]"
  foreach line [lrange $lines 1 20] {
    say "  $line"
  }
}

# SLACK
set checks [dict get {SS {max min} TT {max min} FF {min}} $corner]
set paths [open $out/${run_name}_paths.rpt w]
say ""
say [format "%-6s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" failing]
foreach side $checks {
  set check [dict get {max setup min hold} $side]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  say [format "%-6s %10.1f %12.1f %10d" $check $worst $total $failing]
  if {$failing > 0 && $view eq "flat"} {
    fail $check "$failing endpoints, worst [format %.1f $worst] ps"
  }
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format end
  set table [sta::redirect_string_end]
  puts $report "\nworst $check paths\n[string trim $table]"
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout}
  puts $paths [sta::redirect_string_end]
}
close $paths

# PORT BUDGETS
# The slice's sign-off figures, the largest that applies to each pin
proc port_budgets {direction mode} {
  set stream [open $::root/signoff/dce_slice.toml]
  set text [read $stream]
  close $stream
  set budgets {}
  foreach entry [regexp -all -inline -indices {\[\[timing\.port\]\]} $text] {
    set start [lindex $entry 1]
    set body [string range $text $start+1 end]
    regexp {^(.*?)(?=\n\[)} $body -> body
    if {![regexp -line {^name\s*=\s*"([^"]+)"} $body -> pattern]} {
      continue
    }
    if {[regexp -line {^modes\s*=\s*\[([^\]]*)\]} $body -> modes] && [lsearch -exact [regsub -all {[",]} $modes " "] $mode] < 0} {
      continue
    }
    if {[regexp -line "^${direction}_ns\\s*=\\s*\\\[\\s*\[0-9.\]+\\s*,\\s*(\[0-9.\]+)\\s*\\\]" $body -> limit]} {
      lappend budgets $pattern [expr {1000 * $limit}]
    }
  }
  return $budgets
}

proc budget_of {budgets name} {
  set found ""
  foreach {pattern limit} $budgets {
    if {[string match $pattern $name] && ($found eq "" || $limit > $found)} {
      set found $limit
    }
  }
  return $found
}

proc shown {value {digits 0}} {
  if {$value eq ""} {
    return -
  }
  return [format %.${digits}f $value]
}

# SLICE PINS
# The worst setup and hold slack of the paths through every slice pin, by a
# path search through the pin, which is a leaf pin in the own view and a
# hierarchical one flat. The timer's pin slacks are not used: their required
# times carry the reconvergence credit of each endpoint's worst path, and
# flat, a top register's hold path into slice 3's fill_data[51] read 175.9 ps
# at the pin's load where the path itself has 112.3 ps.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# A pin in a clock network is listed but not timed, since flat its paths
# include the slice's own.
proc in_clock_network {pin} {
  if {[$pin is_leaf]} {
    return [sta::is_clock $pin]
  }
  set connected [$pin connected_pin_iterator]
  set found 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [sta::is_clock $other]} {
      set found 1
      break
    }
  }
  $connected finish
  return $found
}

# The pin's worst setup and hold slack, and the edge of its worst setup path
# between core clock registers. Paths list leaf pins only, so the wire across
# the edge counts to the top in both directions: an input is taken at the
# arrival at its first pin inside the slice, and an output at its last pin
# inside, as the required time there. In the own view that pin is the slice
# pin itself.
proc pin_timing {pin slice direction} {
  set worst [dict create max "" min ""]
  set edge ""
  foreach path_end [find_timing_paths -through $pin -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set side [$path_end min_max]
    set slack [get_property $path_end slack]
    if {![finite $slack]} {
      continue
    }
    if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$side ne "max" || $launch eq "" || $capture eq "" || [get_name $launch] ne "clk" || [get_name $capture] ne "clk"} {
      continue
    }
    foreach point [get_property $path_end points] {
      set inside [string match $slice/* [get_full_name [get_property $point pin]]]
      if {$direction eq "input" && $inside} {
        set edge [get_property $point arrival]
        break
      }
      if {$direction eq "output" && $inside} {
        set edge [expr {[get_property $point arrival] + $slack}]
      } elseif {$direction eq "output" && $edge ne ""} {
        break
      }
    }
  }
  return [list [dict get $worst max] [dict get $worst min] $edge]
}

# The boundary data for the comparison of the two views
set period [get_property [get_clocks clk] period]
set uncertainty 28.0                ;# setup, at both levels
set pins_file [open $out/$run_name.pins w]
puts $pins_file "boundary_pins $view $mode $corner"
puts $pins_file "period [format %.3f $period]"
puts $pins_file "uncertainty $uncertainty"
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts $pins_file "reference [join [split $chosen ,]]"
}

set pin_count 0
set timed_count 0
set search_start [clock milliseconds]
foreach slice $slices {
  foreach direction {input output} {
    foreach pin [get_pins -quiet -filter "direction == $direction" $slice/*] {
      # The slice's views list its supply pins as inputs.
      if {[get_property $pin lib_pin_name] in {VDD VSS}} {
        continue
      }
      set full_name [get_full_name $pin]
      incr pin_count
      if {[in_clock_network $pin]} {
        puts $pins_file "pin $full_name $direction clock"
        continue
      }
      set timing($full_name) [pin_timing $pin $slice $direction]
      lassign $timing($full_name) setup hold
      puts $pins_file "pin $full_name $direction [shown $setup 3] [shown $hold 3]"
      if {$setup ne "" || $hold ne ""} {
        incr timed_count
      }
    }
  }
}
say ""
say [format "slice pins: %d, %d with paths, searched in %.0f s, in %s" $pin_count $timed_count \
  [expr {([clock milliseconds] - $search_start) / 1000.0}] $out/$run_name.pins]
if {$timed_count == 0} {
  fail pins "no slice pin has a path"
}

# SLICE PORT BUDGETS
# Each slice pin group's use of the cycle outside the slice, from its pins'
# worst setup paths, in the terms of the slice's own constraints: for an
# input, the arrival after the mean clock arrival at that slice's registers,
# and for an output, the time from the pin to the capture, with the setup
# uncertainty, before the next mean arrival. The own view has no slice
# registers, so the comparison takes its edges against the flat mean.
proc extreme {values direction} {
  set found ""
  foreach value $values {
    if {$value ne "" && ($found eq "" || ($direction eq "input" ? $value > $found : $value < $found))} {
      set found $value
    }
  }
  return $found
}

proc least {values} {
  set found ""
  foreach value $values {
    if {$value ne "" && ($found eq "" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

set budget_table {}
foreach direction {input output} {
  dict set budget_table $direction [port_budgets $direction $mode]
}
set group_count 0
say ""
say "slice port budgets at $corner, $mode, period [format %.0f $period] ps"
if {$view eq "own"} {
  say [format "%-9s %-7s %-4s %8s %8s %10s %10s" slice group dir budget edge setup hold]
} else {
  say [format "%-9s %-7s %-4s %8s %8s %8s %10s %10s" slice group dir budget used margin setup hold]
}
foreach slice $slices {
  set mean ""
  if {$view eq "flat"} {
    set register_scope [get_cells $slice]
    set mean [mean_clock_arrival clk]
    puts $pins_file "mean $slice [format %.3f $mean]"
  }
  foreach group {req_* wgt_* miss_* fill_* psum_* ctl_* rst_n} {
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $slice/$group]
      if {![llength $pins]} {
        continue
      }
      set budget ""
      set setups {}
      set holds {}
      set edges {}
      foreach pin $pins {
        set limit [budget_of [dict get $budget_table $direction] [get_property $pin lib_pin_name]]
        if {$limit eq ""} {
          fail budgets "no $direction budget for [get_full_name $pin] in signoff/dce_slice.toml"
        } elseif {$budget eq "" || $limit > $budget} {
          set budget $limit
        }
        if {[info exists timing([get_full_name $pin])]} {
          lassign $timing([get_full_name $pin]) setup hold edge
          lappend setups $setup
          lappend holds $hold
          lappend edges $edge
        }
      }
      set setup [least $setups]
      set hold [least $holds]
      set edge [extreme $edges $direction]
      puts $pins_file "group $slice [string trimright $group _*] $direction [shown $budget 3] [shown $edge 3] [shown $setup 3] [shown $hold 3]"
      incr group_count
      set setup_text [expr {$setup eq "" ? "none" : [format %.1f $setup]}]
      set hold_text [expr {$hold eq "" ? "none" : [format %.1f $hold]}]
      if {$view eq "own"} {
        say [format "%-9s %-7s %-4s %8s %8s %10s %10s" $slice $group [string range $direction 0 2] \
          [shown $budget] [shown $edge] $setup_text $hold_text]
        continue
      }
      set used ""
      if {$edge ne ""} {
        set used [expr {$direction eq "input" ? $edge - $mean : $period + $mean - $uncertainty - $edge}]
      }
      set margin [expr {$budget eq "" || $used eq "" ? "" : $budget - $used}]
      say [format "%-9s %-7s %-4s %8s %8s %8s %10s %10s" $slice $group [string range $direction 0 2] \
        [shown $budget] [shown $used] [shown $margin] $setup_text $hold_text]
    }
  }
}
if {$view eq "own"} {
  say "budget in ps after the mean clock arrival at the slice's registers, edge in ps after the clock's source edge"
} else {
  say "budget and used in ps after the mean clock arrival at the slice's registers, without the slice's own driving cell"
}
puts $pins_file "end $pin_count $group_count"
close $pins_file
say ""
finish
