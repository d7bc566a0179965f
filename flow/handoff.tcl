# HAND-OFF VIEWS
# The views that chip integration takes from the final database, one corner a session: with several corners
# loaded, a block's fast timing view can get the slow corner's clock-to-output and hide hold misses at the top.
#   HANDOFF_CORNER  slow, typical or fast (required)
#   HANDOFF_MODE    func, seam_off or shift: this session only writes that mode's constraints, as one SDC file
# Each corner's session extracts the routed database (the kit has one rule set for every corner), writes the
# corner's Liberty timing model of the block in the func mode with propagated clocks, its clock-to-output tables
# taken from flat timing of the outputs (OUTPUT LOADS below), and its SPEF. The typical
# session also writes the abstract LEF, the netlist and the UPF for that netlist's names (flow/handoff_upf.tcl).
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
  set view $out_dir/${design_name}_$mode.sdc
  write_sdc -no_timestamp $view
  if {![file exists $view] || [file size $view] == 0} {
    error "hand-off view $view is missing or empty"
  }
  puts "Hand-off constraints of $mode written"
  exit
}

# MODEL CONSTRAINTS
# The model takes the func constraints without the port drivers and loads, the clock pins' drivers included. The
# top level times its own driver into each pin and its own load on each output, so a driver inside the arcs would
# be counted twice; the loads are set below, one at a time, only to time the outputs. The SDC is evaluated at global level, so the two commands are set aside there while it is read.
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

set code $corner_code($corner)
set raw_model $build_dir/handoff_raw_$code.lib
write_timing_model -library_name ${design_name}_$code $raw_model
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "Hand-off %s: worst setup %.1f ps, worst hold %.1f ps in func, no drivers, extracted parasitics" \
  $code [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# OUTPUT LOADS
# write_timing_model times each clock-to-output arc to the port with no external load, and takes the growth with
# the load from the output driver's own table, as if the load hung on the driver's pin. Where the driver reaches
# the port through a long wire, the wire's resistance also lies between the driver and the load, so the delay to
# the port grows faster than that table says (run 17's d2d_tx_flit[113]: a BUFx2 behind 26 fF of wire, 3.5 ps per
# fF of external load at TT where the table gave 1.7). So each output is timed again flat at every external load
# of the model's axis, and flow/handoff_lib.py writes the growth of its delay from the driver's input to the port,
# and its slew at the port, into the model's clock-to-output tables. All outputs take the same load at once. The
# timer reduces a net's parasitics as it reads them, with the loads set at that moment, so the SPEF is read again
# after each load is set. The model is written without the constraints' derates, so they are set aside here too.
unset_timing_derate
set output_loads {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set output_table $build_dir/handoff_outputs_$code.txt
set file [open $output_table.part w]
puts $file "# External load (fF), and for each output and transition the delay from its driver's input to the port\
  and the slew at the port (ps), flat at $code with the func constraints without derates and with extracted parasitics\
  (flow/handoff.tcl)"
foreach load $output_loads {
  set_load $load [all_outputs]
  read_spef $spef
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set path_end [lindex [find_timing_paths -${rf}_to $port -path_delay max] 0]
      if {$path_end eq ""} continue
      set points [get_property $path_end points]
      if {[llength $points] < 3} {
        error "the path to $name has [llength $points] points, fewer than a driver's input, its output and the port"
      }
      lassign [lrange $points end-2 end] driver_in driver_out end
      set in_pin [get_property $driver_in pin]
      set out_pin [get_property $driver_out pin]
      if {[get_full_name [get_property $end pin]] ne $name || [get_property $out_pin direction] ne "output"
          || [get_full_name [get_cells -of_objects $in_pin]] ne [get_full_name [get_cells -of_objects $out_pin]]} {
        error "the path to $name does not end on a driving cell's input, its output and the port"
      }
      set delay [expr {[get_property $end arrival] - [get_property $driver_in arrival]}]
      puts $file [format "%s %s %s %.5f %.5f" $load $name $rf $delay [get_property $port slew_max_$rf]]
    }
  }
}
close $file
file rename -force $output_table.part $output_table
set_load 0 [all_outputs]
exec python3 flow/handoff_lib.py $raw_model $output_table $out_dir/${design_name}_$code.lib >@ stdout 2>@ stderr

set views [list $spef $out_dir/${design_name}_$code.lib]
if {$corner eq "typical"} {
  write_abstract_lef $out_dir/$design_name.lef
  write_verilog $out_dir/$design_name.v
  source flow/handoff_upf.tcl
  write_handoff_upf upf/payette_cwd.upf $out_dir/$design_name.upf $build_dir/final.odb
  lappend views $out_dir/$design_name.lef $out_dir/$design_name.v $out_dir/$design_name.upf
}

# Only this session's views are checked: under make -j the other sessions write theirs into the same folder at the
# same time, and a view half written there is not this session's to judge.
foreach view $views {
  if {![file exists $view] || [file size $view] == 0} {
    error "hand-off view $view is missing or empty"
  }
}
puts "Hand-off views of $code written: [lmap view $views {file tail $view}]"
