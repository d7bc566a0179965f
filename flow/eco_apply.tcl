source flow/lib/stage.tcl
source flow/lib/domains.tcl
source flow/eco_lib.tcl

load_stage routed {slow fast}
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
if {[info exists ::env(ECO_EXTRA_SDC)]} {
  read_sdc_strict $::env(ECO_EXTRA_SDC)
}
set_dont_use [get_lib_cells -quiet [lmap pattern $dont_use_cells {string cat */ $pattern}]]
set_routing_layers -signal M2-M7 -clock M4-M7
puts "Instances and nets renamed for the SPEF reader: [plain_spef_names]"
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/routed.spef
}
set block [ord::get_db_block]
set before [instance_names]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SETUP BY THRESHOLD SWAPS
# A cell's SLVT twin has its footprint and pins, so these swaps change no wire and come first.
if {[sta::worst_slack_cmd max] < 0} {
  puts "Cells swapped to SLVT: [swap_failing_paths_to_slvt 10]"
}

# REPAIR
# The resizer keeps the extracted parasitics of every net that it leaves alone and estimates the nets that it
# changes from their placement. A fresh global route gives the changed nets their guides, since the guides that
# detailed routing saved could not be read back as trees (RSZ-0074 in a trial on a small routed design). Setup is
# repaired by sizing alone, because rebuffering builds its trees from global routes as well. The margins cover the
# gap between the estimate and the extraction of the new wires.
global_route -allow_congestion -verbose
global_route -start_incremental
est::set_parasitics_src placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin 3 -sequence sizeup
repair_timing -hold -hold_margin 5
cap_slvt_share $slvt_share_max
puts [format "After repair on extracted and estimated parasitics: worst setup %.1f ps, worst hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set added [added_instances $before]
set changed $added
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set old [[ord::get_db] findMaster [dict get $masters $name]]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[$old getWidth] == [$new getWidth]} {
    incr swapped
  } else {
    lappend changed $inst
  }
}
puts [format "ECO cells: %d added, %d resized, %d swapped in place" [llength $added] \
  [expr {[llength $changed] - [llength $added]}] $swapped]
report_added_cells $added

# ROUTER MARKERS
# The cells beside a marker that detailed routing left get a site of room on each side and are placed again with
# the ECO's cells, and every signal net that a marker names is routed again. Run 17's route kept eight markers
# through its last passes, seven of them in one spot of the tracker's counter rows.
lassign [route_marker_objects $build_dir/route_drc.rpt 0.5] marker_insts marker_nets
puts [format "Router markers: %d, with %d cells beside them and %d signal nets" \
  [count_route_markers $build_dir/route_drc.rpt] [llength $marker_insts] [llength $marker_nets]]
foreach inst $marker_insts {
  dpl::set_padding_inst $inst 1 1
  if {$inst ni $changed} {
    lappend changed $inst
  }
}

# PLACEMENT AND ROUTING OF THE CHANGED CELLS
# Fill comes out and goes back around the changed cells. The nets of changed or moved cells lose their wires in the
# incremental global route and are routed again from its guides; the router keeps every other wire.
if {[llength $changed] > 0 || [llength $marker_nets] > 0} {
  puts "ECO cells by domain: [assign_domains $added]"
  connect_supplies
  remove_fillers
  puts "Cells that had to move for the ECO's cells: [legalize_in_place $changed]"
  foreach inst $marker_insts {
    dpl::set_padding_inst $inst 0 0
  }
  tee -variable log \
    {global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt -allow_congestion -verbose}
  stop_on_overflow $log eco_congested
  set unwired 0
  foreach net $marker_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "Marker nets whose wires were taken out for the router: $unwired"
  set before_fill [instance_names]
  filler_placement $kit_fill_cells
  puts "Fill cells split at region edges: [split_region_edge_fill]"
  puts "Fill cells by region: [assign_domains_by_place [added_instances $before_fill]]"
  connect_supplies
  check_supplies
  check_placement -verbose
  set route_needed 1
} else {
  check_supplies
  check_placement -verbose
  set route_needed 0
}

# The detailed route of the changed nets runs in a session of its own (flow/eco_route.tcl), which reads this
# database and this file.
set file [open $build_dir/eco_route_needed w]
puts $file $route_needed
close $file
save_stage eco_placed
