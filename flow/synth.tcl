yosys -import
source flow/lib/kit.tcl
source flow/payette_cwd/setup.tcl

set build_dir $::env(BUILD_DIR)
set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : [dict get $design_params NUM_CORES]}]
file mkdir $build_dir/lib

# LIBRARIES AT THE SLOW CORNER
# ABC reads plain Liberty only, so the packed views are unpacked into the build area.
set synth_libs {}
foreach lib [kit_cell_libs SS $vt_list] {
  set plain $build_dir/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set plain $lib
  } elseif {![file exists $plain]} {
    exec gzip -dc $lib > $plain
  }
  lappend synth_libs $plain
}
set flop_lib [lindex $synth_libs [lsearch -glob $synth_libs *SEQ_[lindex $vt_list 0]_*]]
set macro_libs [kit_macro_libs $macro_names]

foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name -G NUM_CORES=$num_cores]
foreach macro $macro_names {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args $rtl_package {*}[lsearch -all -inline -not $rtl_files $rtl_package]
setattr -unset init
hierarchy -check -top $design_name

foreach module $synth_keep_modules {
  foreach name [tee -q -s result.string select -list-mod $module $module\$*] {
    setattr -mod -set keep_hierarchy 1 $name
  }
}

# GENERIC SYNTHESIS
# The coarse steps of Yosys's synth script, written out so that every register keeps the RTL's name and shape for
# the sign-off's comparison with the RTL: state machines are not recoded (no fsm), no register is pulled into a
# memory's read port (memory -nordff), and the words of a register array are not merged into wider words
# (memory -nowiden). Before, all three renamed registers, and 3,787 of them could not be paired with the RTL.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design_name -flatten -run :coarse
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nordff -nowiden
opt_clean
synth -top $design_name -noabc -run fine: -extra-map $extra_map
chformal -remove
opt -purge

# Registers are named after the signal that they hold, so that equivalence and scan reports read the RTL names.
splitnets
yosys rename -wire t:$*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set abc_constraints $build_dir/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell [lindex $kit_min_buffer 0]"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $abc_constraints -D $clock_period_ps

# FLATTEN AND CLEAN UP
# Mapped cells get public names first, so that flattening prefixes them with their unit's instance name.
yosys rename -enumerate -pattern g% c:*
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $kit_tie_cells 0 1] -locell {*}[lrange $kit_tie_cells 2 3]
insbuf -buf {*}$kit_min_buffer

# REPORTS
tee -o $build_dir/synth_check.txt check -mapped
set stat_libs {}
foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
