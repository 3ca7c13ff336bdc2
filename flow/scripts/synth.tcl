yosys -import
source $::env(CONFIG)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# LIBRARIES
# The slow corner's views map the design. The first Vt of the list gives the flops.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set primary [lindex $vt_list 0]
set libs {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]] 0]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set libs [lsort -unique $libs]
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) eq "early" ? "early/" : ""}]
set macro_libs {}
foreach master $macro_masters {
  set view $lib_dir/$master.lib
  if {![file exists $view]} {
    set view $build/../$master/$block_views${master}_SS.lib
  }
  lappend macro_libs $view
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${primary}VT_SS_nldm_220123.lib

# The platform bars the thin cells, and scan flops and clock gates are placed by
# the flow. DFFHQx4 has no scan twin, so its cases are kept out too.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
lappend dont_use {*}$extra_dont_use
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# READ
set slang_args [list --top $top --ignore-assertions]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# KEPT REGISTERS
# A register whose wire carries keep is one of a set of copies, such as the
# top's reset copy for each unit, which synthesis would otherwise merge.
yosys proc
yosys setattr -set keep 1 a:keep w:* %i %ci1:+\$dff\[Q\] t:\$dff %i

# COARSE
# Booth multipliers, compressor trees for sums of products and parallel-prefix
# carries: the default ripple carries alone miss the clock by 200 ps.
set arithmetic {-booth -arith_tree}
synth -flatten -top $top -run :fine {*}$arithmetic
opt_clean -purge

# CLOCK GATES
# Every enable with three or more registers gets a gate. The test enable is tied
# here and moved to scan_en by the scan step.
clockgate -pos ICGx1_ASAP7_75t_$primary ENA:CLK:GCLK -tie_lo SE -min_net_size 3

# FINE
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# REGISTER NAMES
# Each flop takes the name of the register bit that it drives, so that the
# netlists after placement can be matched to this one register by register.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $abc_delay_ps {*}$lib_args {*}$dont_use_args -constr $constraints
opt_clean -purge

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# CHECKS AND REPORTS
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
write_json $build/1_synth.json
