# HAND-OFF VIEWS
# The views that chip integration takes from the final database, one corner a session: with several corners
# loaded, a block's fast timing view can get the slow corner's clock-to-output and hide hold misses at the top.
#   HANDOFF_CORNER  slow, typical or fast (required)
#   HANDOFF_MODE    func, seam_off or shift: this session only writes that mode's constraints, as one SDC file
# Each corner's session extracts the routed database (the kit has one rule set for every corner), writes the
# corner's Liberty timing model of the block in the func mode with propagated clocks, and its SPEF. The typical
# session also writes the abstract LEF and the netlist.
source flow/lib/stage.tcl

if {![info exists ::env(HANDOFF_CORNER)] || $::env(HANDOFF_CORNER) ni {slow typical fast}} {
  error "HANDOFF_CORNER must be slow, typical or fast"
}
set corner $::env(HANDOFF_CORNER)
array set corner_code {slow SS typical TT fast FF}
set out_dir $build_dir/handoff
file mkdir $out_dir

load_stage final $corner
set ::clock_tree_built 1

if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  if {$mode ni {func seam_off shift}} {
    error "HANDOFF_MODE must be func, seam_off or shift"
  }
  read_sdc_strict constraints/$mode.sdc
  write_sdc -no_timestamp $out_dir/${design_name}_$mode.sdc
  puts "Hand-off constraints of $mode written"
  exit
}

# MODEL CONSTRAINTS
# The model takes the func constraints without the port drivers and loads, the clock pins' drivers included. The
# top level times its own driver into each pin and its own load on each output, so a driver inside the arcs would
# be counted twice. The SDC is evaluated at global level, so the two commands are set aside there while it is read.
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command {args} {}
}
read_sdc_strict constraints/func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}

# Record of the model's constraints, which must set no port condition
set written $build_dir/handoff_model_$corner.sdc
write_sdc -no_timestamp $written
set file [open $written]
set port_conditions [regexp -all -inline -line {^set_(?:driving_cell|load|input_transition|drive)\s.*$} [read $file]]
close $file
if {[llength $port_conditions] > 0} {
  error "model constraints set [llength $port_conditions] port conditions:\n[join [lrange $port_conditions 0 4] \n]"
}

# The timer takes extracted parasitics only from a SPEF file, and its reader fails on the escaped underscores that
# some instance and net names hold, so those lose the escape first (as in the ECO stage); the netlist below is
# written with the same names.
puts "Instances and nets renamed for the SPEF reader: [plain_spef_names]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef $out_dir/${design_name}_$corner_code($corner).spef
write_spef $spef
read_spef $spef

write_timing_model -library_name ${design_name}_$corner_code($corner) $out_dir/${design_name}_$corner_code($corner).lib
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "Hand-off %s: worst setup %.1f ps, worst hold %.1f ps in func, no drivers, extracted parasitics" \
  $corner_code($corner) [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

if {$corner eq "typical"} {
  write_abstract_lef $out_dir/$design_name.lef
  write_verilog $out_dir/$design_name.v
}

foreach view [glob -nocomplain $out_dir/*] {
  if {[file size $view] == 0} {
    error "empty hand-off view $view"
  }
}
puts "Hand-off views in $out_dir: [lsort [lmap view [glob $out_dir/*] {file tail $view}]]"
