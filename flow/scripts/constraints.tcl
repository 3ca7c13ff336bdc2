# CONSTRAINTS
# The flow times the functional mode. A constraint whose object matches
# nothing fails the stage instead of leaving a warning.
set ::SIGNOFF_MODE func
with_output_to_variable sdc_log {
  read_sdc $::env(SDC)
}
puts -nonewline $sdc_log
if {[regexp -line {^.*(not found|matches nothing|no objects|STA-0(366|367|368|369|374)).*$} $sdc_log unmatched]} {
  error "SDC: $unmatched"
}

# The shift mode times each reset port into its synchronizer's first stage
# from the registers' mean clock arrival, where the functional SDC has a
# false path. With the tree built, the flow takes the shift mode's hold check
# on those paths, so that its hold repair covers them (run 18's top missed it
# by 2.7 ps at SS and 3.1 ps at FF). A level with such ports sets
# shift_reset_hold in its configuration. The reference pin would also put the
# tree's latency in front of the reset's bounded paths to the valid and ready
# outputs (-359 ps in run 19's first tree), so the flow leaves the reset
# ports' setup to sign-off, which bounds them by the functional SDC (run 18:
# +141.8 ps at SS).
if {[info exists shift_reset_hold] && $shift_reset_hold && [info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach {port clock} {rst_n clk ring_rst_n ring_clk} {
    set reset_port [get_ports -quiet $port]
    set first_stages [get_pins -quiet -hierarchical *stage1*/D]
    if {[llength $reset_port] == 0 || [llength $first_stages] == 0 || [llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    unset_path_exceptions -hold -from $reset_port -to $first_stages
    set_input_delay -min 0 {*}[at_mean_arrival $clock] $reset_port
    set_false_path -setup -from $reset_port
  }
}

source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
