source [file join [file dirname [info script]] platform.tcl]
set scripts [file dirname [info script]]

proc log_step {name} {
  puts [format "step: %-24s %6.0f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
set stage_start [clock milliseconds]

read_db $build/4_place.odb
set block [ord::get_db_block]

source $scripts/constraints.tcl
set_dont_use $dont_use

# MACRO CLOCK PINS
# Left on the clock net, the SRAMs get a tree of their own and are clocked
# well ahead of the registers that they talk to, which costs hold buffers on
# every macro input. They are taken off the net for the tree and get buffers
# on the register tree afterwards.
#
# A hardened block's registers sit a tree of its own below its clock pin, so
# the block is fed from the root through a buffer of its own and reaches its
# registers about when the top's registers are clocked. Left to the tree
# builder, the top's registers were delayed by 65 buffers to the blocks'
# latency, behind the clock gates, which then missed their enables by 300 ps.
set clock_net [$block findNet $clock_port]
set macro_clock_pins {}
set root_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $register_tree_macros} {
    lappend macro_clock_pins $iterm
    $iterm disconnect
  } elseif {[$master isBlock] && [$master getName] in $root_fed_macros} {
    lappend root_clock_pins $iterm
    $iterm disconnect
  }
}
puts "macro clock pins taken off $clock_port: [llength $macro_clock_pins] for the register tree,\
  [llength $root_clock_pins] for the root"

# REGISTERS OUTSIDE THE MAIN AREA
# A few registers stand far from the rest, such as the top's port registers
# beside a distant block. Left among the others they stretch the tree's
# region, and its H-tree ran over the blocks and reached 837 ps. They get a
# branch of their own, fed from the port through a buffer of its own as the
# blocks are, and the tree builder gives it a subtree. The feed is delayed to
# the registers' median below. Hung on the root net, the branch was a sink of
# the tree that also feeds the clock gates, whose H-tree then spanned the
# slices: global route took its wires around them, 276 ps late at FF (hold
# -230 ps at the gated registers in run 19's first tree).
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary]
if {[info exists branch_east_of]} {
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$clock_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$x > $branch_east_of * 1000} {
      lappend far_pins $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far_pins] > 0} {
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_branch]
    $buffer setLocation [expr {$sum_x / [llength $far_pins]}] [expr {$sum_y / [llength $far_pins]}]
    $buffer setPlacementStatus PLACED
    set port_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
    set driver [odb::dbInst_create $block $macro_buffer clkbuf_feed_branch]
    $driver setLocation [$port_box xMax] [$port_box yMin]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $clock_net
    set feed [odb::dbNet_create $block clknet_feed_branch]
    $feed setSigType CLOCK
    [$driver findITerm Y] connect $feed
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block clknet_branch]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $far_pins {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "clock sinks east of $branch_east_of um on their own branch: [llength $far_pins]"
}

# CLOCK TREE
# The platform's clock wire estimate is M3's resistance, 2.5 times M5's, on
# which the tree's upper levels are routed.
set_wire_rc -clock -layer M5
set clock_buffers [lmap size {4 8 12 16f} {string cat BUFx$size _ASAP7_75t_ $primary}]
if {![info exists cts_args]} {
  set cts_args {}
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_$primary -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$cts_args
log_step clock_tree

# Each macro gets a clock buffer of its own, placed on the closest leaf
# buffer and fed from that leaf's input net, so that the macro is clocked
# about when the leaf's registers are and the feed net gains no long branch.
# Hung on a leaf net, the macro pins slowed the leaf by 60 ps. With the
# buffer at the macro's pin, fed one level above the leaf, the macros were
# clocked 100 ps after the registers; fed two levels above, all eight of the
# slice's macros hung on one upper net of the tree (run 13), which at global
# route reached them with a 435 ps slew and 145 ps of wire (setup -129 ps,
# hold -108 ps at the tag macros).
proc buffered_from {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

set leaf_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {![string match clknet_* [$net getName]] || $driver eq "NULL" || [buffered_from $net] ne $clock_port} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers [$driver getInst]
      break
    }
  }
}
puts "register leaf buffers: [llength $leaf_buffers]"

# The macros are taken in the order of their names. Sorted as Tcl handles,
# whose text holds the object's address, their order, and so the buffers'
# names and every later step, changed from run to run.
set macros_by_name [dict create]
foreach iterm $macro_clock_pins {
  dict set macros_by_name [[$iterm getInst] getName] [$iterm getInst]
}
set index 0
foreach macro_name [lsort [dict keys $macros_by_name]] {
  set macro [dict get $macros_by_name $macro_name]
  set pins {}
  foreach iterm $macro_clock_pins {
    if {[$iterm getInst] eq $macro} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "[$macro getName]: [llength $pins] clock pins on clkbuf_macro_$index, fed from [$feed getName]"
  incr index
}
# Each block is fed on a net of its own from a buffer at the clock port, so
# that the feeds can be delayed apart from the register tree.
set index 0
foreach iterm $root_clock_pins {
  set port_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
  set driver [odb::dbInst_create $block $macro_buffer clkbuf_feed_$index]
  $driver setLocation [$port_box xMax] [$port_box yMin]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $clock_net
  set feed [odb::dbNet_create $block clknet_feed_$index]
  $feed setSigType CLOCK
  [$driver findITerm Y] connect $feed

  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_block_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_block_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clkbuf_block_$index, fed from the clock port"
  incr index
}

set branch_buffer [$block findInst clkbuf_branch]

proc register_clock_pin {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match SDF* $master] || [string match DFF* $master])}
}

# LEAVES AT THEIR REGISTERS
# A leaf of a small gated tree can stand far from its registers: in run 19
# the AXI select registers' leaf stood 17 to 50 um north of its 16 registers,
# behind a wire buffer that repair had put at the old place, and sign-off
# read 74.1 ps of clock slew at TT on 13 of them. A buffer that drives only
# register clock pins moves to their centroid when it stands farther than
# leaf_center_distance from it (um, where a level sets it), before the far
# registers below are judged by their distance to it and again after; the
# repair below then buffers its input wire if that is long.
proc center_leaves {} {
  global block leaf_center_distance
  if {![info exists leaf_center_distance]} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set centered 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
        ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![register_clock_pin $iterm]} {
        set count 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set leaf [$driver getInst]
    lassign [$leaf getLocation] x y
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    if {abs($center_x - $x) + abs($center_y - $y) > $leaf_center_distance * $dbu} {
      $leaf setLocation $center_x $center_y
      incr centered
    }
  }
  puts "leaf buffers moved to their registers' centroid: $centered"
}

center_leaves

# SINKS FAR FROM THEIR LEAF
# In the top's narrow west column the tree builder gave some leaves a
# register 90 to 180 um away, behind a wire buffer, which clocked that
# register 97 ps after the mean (port skew) or with 135 ps of slew (run 18).
# A register farther than sink_reassign_distance from its leaf buffer moves
# to the nearest leaf of the same tree (the same clock gate, or none) within
# that distance, whose arrival the builder has balanced with its own.
if {[info exists sink_reassign_distance]} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$sink_reassign_distance * $dbu}]
  set leaves {}
  set load_count {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
        ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers [llength [lsearch -all [lmap iterm [$net getITerms] {register_clock_pin $iterm}] 1]]
    if {$registers > 0} {
      lassign [$driver getAvgXY] found x y
      dict lappend leaves [buffered_from $net] [list $net $x $y]
      dict set load_count [$net getName] $registers
    }
  }
  set moved 0
  set far_pins {}
  dict for {root candidates} $leaves {
    foreach leaf $candidates {
      lassign $leaf net x y
      foreach iterm [$net getITerms] {
        if {![register_clock_pin $iterm]} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance <= $limit} {
          continue
        }
        set best ""
        set best_distance $limit
        foreach other $candidates {
          lassign $other other_net other_x other_y
          set other_distance [expr {abs($pin_x - $other_x) + abs($pin_y - $other_y)}]
          if {$other_net ne $net && $other_distance < $best_distance &&
              [dict get $load_count [$other_net getName]] < $max_leaf_registers} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best ne ""} {
          $iterm disconnect
          $iterm connect $best
          dict incr load_count [$best getName]
          dict incr load_count [$net getName] -1
          incr moved
        } else {
          dict lappend far_pins [$net getName] $iterm
        }
      }
    }
  }
  puts "registers moved to a nearer leaf: $moved"

  # A far register with no such leaf gets a leaf of its own beside it, fed
  # from the net above its leaf, with any others of that leaf within 20 um of
  # it. A clock gate of the top feeds groups of AXI registers 200 um apart:
  # in run 20's first trees one of its registers stood 97 um from its leaf,
  # behind three wire buffers, or on the other group's leaf 96 um away, and
  # was clocked 47 to 51 ps after its gate's median, which cost the AXI
  # address multiply 50 ps of setup at global route.
  set own_leaves 0
  set own_index 0
  dict for {leaf_name pins} $far_pins {
    set leaf_net [$block findNet $leaf_name]
    set feed [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]
    while {[llength $pins] > 0} {
      set first [lindex $pins 0]
      lassign [$first getAvgXY] found first_x first_y
      set group {}
      set rest {}
      foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {abs($pin_x - $first_x) + abs($pin_y - $first_y) <= 20 * $dbu} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set pins $rest
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary] clkbuf_own_$own_index]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set own_net [odb::dbNet_create $block clknet_own_$own_index]
      $own_net setSigType CLOCK
      [$buffer findITerm Y] connect $own_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $own_net
      }
      incr own_index
      incr own_leaves [llength $group]
    }
  }
  puts "registers on a leaf of their own: $own_leaves, on $own_index leaf buffers"
}

center_leaves

# Long clock wires get buffers (clock_wire_length, um, where a level sets it).
if {[info exists clock_wire_length]} {
  repair_clock_nets -max_wire_length $clock_wire_length
} else {
  repair_clock_nets
}
detailed_placement
log_step macro_clocks

# CLOCK ARRIVALS
# Each register of the clock port's domain is traced up its tree through
# buffers and clock gates, so that gated and free registers can be told apart.
# Registers are found in the database, since STA's names of registers with
# bit indices do not match the database's.
set ::clock_tree_built 1
source $scripts/constraints.tcl
set_wire_rc -clock -layer M5
set ::delay_cell BUFx4_ASAP7_75t_$primary
set delay_index 0
if {![info exists gate_tolerance]} {
  set gate_tolerance 10    ;# ps, about half a delay buffer
}

proc clock_source {net} {
  set gate ""
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUFx* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gate]
    }
  }
  return [list [$net getName] $gate]
}
# Returns a dict: gate name (empty for free registers) -> list of arrivals.
proc register_arrivals {} {
  set sources {}
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $sources $net]} {
      dict set sources $net [clock_source $net]
    }
    lassign [dict get $sources $net] root gate
    if {$root ne $::clock_port} {
      continue
    }
    dict lappend arrivals $gate [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  }
  return $arrivals
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc register_median {} {
  return [median [concat {*}[dict values [register_arrivals]]]]
}
proc delay_before {iterms location prefix} {
  global block delay_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] ${prefix}_$delay_index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
  set net [odb::dbNet_create $block clknet_${prefix}_$delay_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr delay_index
  estimate_parasitics -placement
  return [$buffer findITerm A]
}

# GATE BALANCE
# The tree builder balances the clock gates' subtrees against the free
# registers coarsely: after run 12's tree the slice's gated registers (3,729
# of 4,995, behind 16 gates) were clocked up to 25 ps before the free ones,
# and the top's up to 58 ps; at global route the worst paths of both levels
# ran from a free register into a gated one (-84 ps and -70 ps) and the
# slice's hold repair stalled on scan paths the other way. Each gate whose
# registers' median arrival is early is delayed by buffers at its output,
# one at a time, until it is within the tolerance of the free registers'
# median. A buffer shared by the gates of one net and placed between them
# added 35 ps or more a step on the slice of run 13; one ahead of each gate's
# clock pin added 45 to 62 ps on the top, since that pin's slew is high. The
# gate's output has the low slew of a short net, so a step there is smaller.
#
# The tree builder's own latency balance can also make gates late: in run 19
# it put eight and nine delay buffers (delaybuf_*) ahead of the top's clock
# gates against four ahead of the register tree, and the gated registers were
# clocked 22 to 134 ps after the free ones (setup -117.6 ps at sign-off, from
# a free register into the AXI address queue). A late gate is moved up its
# chain of those delay buffers, one buffer a step, until it is within the
# tolerance: the pin below the delay buffer moves to that buffer's input net.
# Where a buffer on the way down from the delay buffer also feeds other loads,
# that part of the path is copied for the gate first, each copy beside its
# original, so that the other loads keep their timing. Every step removes one
# delay buffer from the gate's path, about 26 ps, and adds no wire, since the
# chain's buffers stand together; the early side is then balanced below.
proc hoist_gate {gate_inst} {
  global block hoist_index
  set pin [$gate_inst findITerm CLK]
  set chain {}
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      break
    }
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      return 0
    }
    lappend chain [list $inst $pin]
    set pin [$inst findITerm A]
  }
  set upper [[$inst findITerm A] getNet]
  # The buffer nearest the gate that feeds other loads too.
  set shared -1
  for {set i 0} {$i < [llength $chain]} {incr i} {
    lassign [lindex $chain $i] buffer path_pin
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      set shared $i
      break
    }
  }
  if {$shared < 0} {
    $pin disconnect
    $pin connect $upper
    return 1
  }
  # Copies of the chain from the delay buffer's output down to the shared
  # buffer, fed from the delay buffer's input net.
  set feed $upper
  for {set i [expr {[llength $chain] - 1}]} {$i >= $shared} {incr i -1} {
    lassign [lindex $chain $i] buffer path_pin
    set copy [odb::dbInst_create $block [$buffer getMaster] clkhoist_$hoist_index]
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $feed
    set feed [odb::dbNet_create $block clknet_clkhoist_$hoist_index]
    $feed setSigType CLOCK
    [$copy findITerm Y] connect $feed
    incr hoist_index
  }
  lassign [lindex $chain $shared] buffer path_pin
  $path_pin disconnect
  $path_pin connect $feed
  return 1
}
# GATES ON THE REGISTER TREE
# The tree builder hangs the clock gates on a tree of their own, which parts
# from the free registers' tree at the root: in run 20 a path from a gated
# register into a free one shared 140 ps of clock path and had 464 ps and
# 395 ps that it did not, and the 5% early and late derates on those cost it
# 43 ps, of which clock reconvergence gave back 31 ps (setup -56.9 ps into
# the AXI address queue). Where a level sets gate_feed_distance (um), each
# gate moves to the net of the free registers' tree, within that distance of
# one of its pins, whose driver is clocked latest but no later than the gate
# should be: the free registers' median less the gate's own subtree. The
# gated registers then share the free tree down to that net, the gate is
# balanced below as an early gate is, and buffers left without loads go.
# The top tried it in run 21 and leaves it unset (its configuration says why).
if {[info exists gate_feed_distance]} {
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set free_median [median [dict get $arrivals ""]]
  set order {}
  set queue [list $clock_net]
  set below_gate {}
  set children {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend order $net
    set kids {}
    set gated 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
      } elseif {[string match BUFx* $master] && ![string match clkbuf_feed_* [$inst getName]] &&
                ![string match clkbuf_block_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend kids $output
          lappend queue $output
        }
      }
    }
    dict set below_gate [$net getName] $gated
    dict set children [$net getName] $kids
  }
  foreach net [lreverse $order] {
    foreach kid [dict get $children [$net getName]] {
      if {[dict get $below_gate [$kid getName]]} {
        dict set below_gate [$net getName] 1
      }
    }
  }
  set free_nets {}
  foreach net $order {
    set driver [$net getFirstOutput]
    if {[dict get $below_gate [$net getName]] || $driver eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getLocation]
    }
    lappend free_nets [list $net [get_property [get_pins "[[$driver getInst] getName]/Y"] arrival_max_rise] $pins]
  }
  set limit [expr {$gate_feed_distance * [$block getDbUnitsPerMicron]}]
  set moved 0
  set fed_gates {}
  foreach gate [dict keys $arrivals] {
    if {$gate eq ""} {
      continue
    }
    set gate_inst [$block findInst $gate]
    set clock_arrival [get_property [get_pins "$gate/CLK"] arrival_max_rise]
    set target [expr {$free_median - ([median [dict get $arrivals $gate]] - $clock_arrival)}]
    lassign [$gate_inst getLocation] gx gy
    set candidates {}
    foreach entry $free_nets {
      lassign $entry net arrival pins
      if {$arrival > $target} {
        continue
      }
      foreach location $pins {
        lassign $location x y
        if {abs($x - $gx) + abs($y - $gy) <= $limit} {
          lappend candidates [list $net $arrival]
          break
        }
      }
    }
    # The latest candidate first; one that clocks the gate later than due
    # (its wire and the gate's own pin add to the driver's arrival) gives way
    # to the next.
    set pin [$gate_inst findITerm CLK]
    set old [$pin getNet]
    set chosen ""
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate net arrival
      $pin disconnect
      $pin connect $net
      estimate_parasitics -placement
      set new_arrival [get_property [get_pins "$gate/CLK"] arrival_max_rise]
      if {$new_arrival <= $target + $gate_tolerance / 2.0} {
        set chosen $net
        break
      }
    }
    if {$chosen eq ""} {
      $pin disconnect
      $pin connect $old
      estimate_parasitics -placement
      puts [format "clock gate %s: no net of the free tree within %.0f um clocks it by %.1f ps (%d tried)" $gate \
        $gate_feed_distance $target [llength $candidates]]
      continue
    }
    dict set fed_gates $gate 1
    incr moved
    puts [format "clock gate %s: from %s (%.1f ps) to %s of the free tree, clocked at %.1f ps, due at %.1f ps" \
      $gate [$old getName] $clock_arrival [$chosen getName] $new_arrival $target]
  }
  set tree_nets {}
  foreach net $order {
    dict set tree_nets [$net getName] 1
  }
  set removed 1
  set dead 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL" || ![dict exists $tree_nets [$input getName]]} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
        incr dead
      }
    }
  }
  estimate_parasitics -placement
  puts "gates on the register tree: $moved moved, $dead clock buffers left without loads removed"
}

set hoist_index 0
if {![info exists fed_gates]} {
  set fed_gates {}
}
estimate_parasitics -placement
set arrivals [register_arrivals]
set free_median [median [dict get $arrivals ""]]
set hoists 0
foreach gate [dict keys $arrivals] {
  if {$gate eq ""} {
    continue
  }
  set late [expr {[median [dict get $arrivals $gate]] - $free_median}]
  if {$late <= $gate_tolerance || [dict exists $fed_gates $gate]} {
    continue
  }
  set gate_inst [$block findInst $gate]
  set probe_pin [get_pins "$gate/CLK"]
  set start [get_property $probe_pin arrival_max_rise]
  set count 0
  while {$late - ($start - [get_property $probe_pin arrival_max_rise]) > $gate_tolerance && $count < 12} {
    if {![hoist_gate $gate_inst]} {
      break
    }
    estimate_parasitics -placement
    incr count
  }
  incr hoists $count
  puts [format "clock gate %s: %.1f ps after the free registers (%.1f ps), %d delay buffers taken off its path, %.1f ps earlier" \
    $gate $late $free_median $count [expr {$start - [get_property $probe_pin arrival_max_rise]}]]
}
# Delay buffers left without loads are removed.
set removed 1
set dead_buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
      incr dead_buffers
    }
  }
}
puts "late gates: $hoists steps, $hoist_index buffers copied, $dead_buffers delay buffers removed"

estimate_parasitics -placement
set arrivals [register_arrivals]
set free_median [median [dict get $arrivals ""]]
set gate_buffers 0
foreach gate [dict keys $arrivals] {
  if {$gate eq ""} {
    continue
  }
  set early [expr {$free_median - [median [dict get $arrivals $gate]]}]
  set gate_inst [$block findInst $gate]
  set loads {}
  foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set probe [lindex $loads 0]
  set probe_pin [get_pins "[[$probe getInst] getName]/[[$probe getMTerm] getName]"]
  set start [get_property $probe_pin arrival_max_rise]
  set location [$gate_inst getLocation]
  set count 0
  while {$early - ([get_property $probe_pin arrival_max_rise] - $start) > $gate_tolerance && $count < 16} {
    delay_before $loads $location clkdelay_gate
    set loads [list [[$block findInst clkdelay_gate_[expr {$delay_index - 1}]] findITerm A]]
    incr count
  }
  incr gate_buffers $count
  puts [format "clock gate %s: %d registers, median %.1f ps, %.1f ps before the free registers (%.1f ps), %d delay buffers adding %.1f ps" \
    $gate [llength [dict get $arrivals $gate]] [median [dict get $arrivals $gate]] $early $free_median $count \
    [expr {[get_property $probe_pin arrival_max_rise] - $start}]]
}
set arrivals [register_arrivals]
set free_median [median [dict get $arrivals ""]]
set worst 0
dict for {gate values} $arrivals {
  if {$gate ne ""} {
    set worst [expr {max($worst, abs([median $values] - $free_median))}]
  }
}
puts [format "after gate balance: %d delay buffers, free registers' median %.1f ps, gated medians within %.1f ps of it" \
  $gate_buffers $free_median $worst]

# A leaf of its own hangs on the net above its register's old leaf, which can
# still lie deep in a gated tree that spans groups of registers far apart:
# run 20's u_axi.select_y[7]_reg was clocked 49 ps after the free registers'
# median at global route, and the AXI address multiply behind it missed setup
# by 64.8 ps. Each such leaf moves up its tree a net at a time, below its
# clock gate, while its registers come more than 3 ps nearer the median.
set own_steps 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_own_* [$inst getName]]} {
    continue
  }
  set probe ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[register_clock_pin $iterm]} {
      set probe [get_pins "[[$iterm getInst] getName]/CLK"]
      break
    }
  }
  if {$probe eq ""} {
    continue
  }
  set input [$inst findITerm A]
  for {set step 0} {$step < 4} {incr step} {
    set arrival [get_property $probe arrival_max_rise]
    if {$arrival - $free_median <= $gate_tolerance} {
      break
    }
    set feed [$input getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    if {[get_property $probe arrival_max_rise] > $arrival - 3} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    incr own_steps
  }
  puts [format "%s: %s at %.1f ps, free registers' median %.1f ps" [$inst getName] [get_full_name $probe] \
    [get_property $probe arrival_max_rise] $free_median]
}
puts "leaves of their own: $own_steps steps up their trees"
detailed_placement
log_step gate_balance

# BLOCK BALANCE
# A block's registers are clocked its own insertion delay after its clock
# pin, so each pin should be reached that long before the median of the top's
# registers. Where a block is reached too late, as the block beyond the
# notch is, the register tree is delayed behind the root instead, and the
# other blocks' feeds are then delayed to match.
if {[llength $root_clock_pins] > 0} {
  set insertions {}
  foreach master $root_fed_macros {
    set path $build/../$master/$block_views${master}_insertion.txt
    if {![file exists $path]} {
      error "$path is missing: the top's tree needs the block's views from its clock tree or later"
    }
    set channel [open $path]
    lappend insertions [string trim [read $channel]]
    close $channel
  }
  set block_insertion_delay [tcl::mathfunc::max {*}$insertions]
  puts [format "block insertion delay from the blocks' views: %.1f ps" $block_insertion_delay]

  proc block_arrivals {} {
    set arrivals {}
    foreach iterm $::root_clock_pins {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
  }
  set delay_index 0
  estimate_parasitics -placement
  set median [register_median]
  set arrivals [block_arrivals]
  set late [expr {max(0, [tcl::mathfunc::max {*}$arrivals] - ($median - $block_insertion_delay))}]
  puts [format "register median %.1f ps, block pins %s ps, latest block %.1f ps late" \
    $median [lmap a $arrivals {format %.1f $a}] $late]

  set root_loads {}
  foreach iterm [$clock_net getITerms] {
    if {![string match clkbuf_feed_* [[$iterm getInst] getName]]} {
      lappend root_loads $iterm
    }
  }
  set root_location [[$block findInst clkbuf_feed_0] getLocation]
  set start $median
  while {[register_median] - $start < $late - $delay_tolerance && $delay_index < 40} {
    set root_loads [list [delay_before $root_loads $root_location clkdelay_root]]
  }

  set median [register_median]
  foreach iterm $root_clock_pins {
    set feed [$block findInst clkbuf_block_[lsearch $root_clock_pins $iterm]]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set loads [list [$feed findITerm A]]
    while {[get_property $pin arrival_max_rise] < $median - $block_insertion_delay - $delay_tolerance && $delay_index < 40} {
      set loads [list [delay_before $loads [$feed getLocation] clkdelay_block]]
    }
  }

  # The far registers' branch is delayed until its registers' median is
  # within the tolerance of the median of all registers.
  if {$branch_buffer ne "NULL"} {
    set branch_pins {}
    set nets [list [[$branch_buffer findITerm Y] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUFx* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {[register_clock_pin $iterm]} {
          lappend branch_pins [get_pins "[$inst getName]/CLK"]
        }
      }
    }
    proc pin_median {pins} {
      return [median [lmap pin $pins {get_property $pin arrival_max_rise}]]
    }
    set start [pin_median $branch_pins]
    set loads [list [$branch_buffer findITerm A]]
    set count 0
    while {[pin_median $branch_pins] < [register_median] - $delay_tolerance && $count < 20} {
      set loads [list [delay_before $loads [$branch_buffer getLocation] clkdelay_branch]]
      incr count
    }
    puts [format "branch: %d registers, median %.1f ps before and %.1f ps after %d delay buffers" \
      [llength $branch_pins] $start [pin_median $branch_pins] $count]
  }
  puts [format "after balance: register median %.1f ps, block pins %s ps, %d delay buffers" \
    [register_median] [lmap a [block_arrivals] {format %.1f $a}] $delay_index]
  detailed_placement
  log_step block_balance
}

# REPAIR WITH THE TREE
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source $scripts/constraints.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$repair_timing_args
log_step repair_setup

# Hold is repaired in the hold view (constraints.tcl).
hold_view 1
repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_args] ? $hold_repair_args : {}}]
hold_view 0
log_step repair_hold

# Mirroring runs in a process of its own (cts_mirror.tcl). Here, after the
# repairs, optimize_mirroring did not repeat: one of three runs from the same
# placement mirrored 17,484 cells instead of 17,485. On a database read
# afresh it gave the same result in eight runs at one and at four threads.
detailed_placement
check_placement -verbose
log_step detailed_placement

write_db $build/5_cts_unmirrored.odb
