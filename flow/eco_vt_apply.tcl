source flow/lib/stage.tcl

# THRESHOLD SWAPS ON THE DATABASE AS ROUTED
# Reads the routed ECO and the swaps that flow/eco_vt.tcl listed, checks that each instance still has the master
# that the list names, swaps it to its SLVT twin and saves the final database. The swaps change no footprint, pin
# or wire, so the extraction of the routed ECO stays valid: this session reads it again and reports the timing of
# the final database.
load_stage eco_routed {slow fast}
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set file [open $build_dir/eco_vt_swaps.txt]
set lines [split [string trim [read $file]] \n]
close $file
set applied 0
foreach line $lines {
  if {$line eq ""} continue
  # Fields are split by white space, not read as a Tcl list, since the names keep their escaped brackets.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    error "eco_vt_swaps.txt: unreadable line '$line'"
  }
  lassign $fields name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_vt_swaps.txt names $name, which is no instance of the routed ECO"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_vt_swaps.txt: $name is [[$inst getMaster] getName], not $old"
  }
  set twin [$db findMaster $new]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
    error "eco_vt_swaps.txt: $new is no twin of $old"
  }
  $inst swapMaster $twin
  incr applied
}
puts "SLVT swaps applied: $applied"
puts "Instances and nets renamed for the SPEF reader: [plain_spef_names]"
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
puts [format "Final database on the routed ECO's extraction: worst setup %.1f ps, worst hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_slack_by_clock $build_dir/final_timing.rpt
save_stage final
