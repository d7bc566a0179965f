source flow/lib/stage.tcl
source flow/lib/domains.tcl
source flow/lib/scan.tcl

load_stage floorplan slow
read_sdc_strict $flow_sdc
set_dont_use [get_lib_cells -quiet [lmap pattern $dont_use_cells {string cat */ $pattern}]]
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Inputs of the flit channels get seam buffers, and the clamped outputs get always-on buffers in the slice.
set before [instance_names]
# The scan inputs have no loads yet and get theirs when the chains are stitched.
set scan_input_buffer BUFx2_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $scan_input_buffer
puts "Port buffers by domain: [assign_domains [added_instances $before]]"
connect_supplies

# GLOBAL PLACEMENT
# Placement is driven by wire length and routability. A timing-driven round spends over ten minutes in virtual
# repair at this size, and the pipeline leaves most paths well inside the period, so timing is repaired after
# placement instead. Wire length alone packed the seam logic into bands at the seam SRAMs' ends (10 um bins up to
# 95% on run 25's first placement) and left 81,000 gcell overflows for global route, so the placer inflates cells
# where its own global route, with the route stage's layer adjustments, finds congestion.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.45
global_placement -density [placement_density 0.08] -routability_driven

# SCAN CHAINS
# Stitched by location once the flops have places, each from a buffer of its own scan input. Only then is every register input driven, so the constraint
# check waits for it.
set before [instance_names]
stitch_scan_chains
puts "Scan input buffers by domain: [assign_domains [added_instances $before]]"
connect_supplies
check_constraints

# ISOLATION ENABLE TREE
# The enable reaches all clamps down the 90 um slice, and repair_design buffers such a net as a chain, nine deep
# on the first run. The flow builds two levels instead, just west of the slice: leaves of 24 clamps taken by
# height, and trunks of four leaves.
set slice_box [lindex [[[ord::get_db_block] findRegion slice] getBoundaries] 0]
set tree_x [expr {[ord::dbu_to_microns [$slice_box xMin]] - 1.5}]
set before [instance_names]
set clamps {}
foreach pin [get_pins u_clamp_*/B] {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  lappend clamps [list [ord::dbu_to_microns $y] [get_full_name $pin]]
}
set level [lsort -real -index 0 $clamps]
foreach {kind size} {leaf 24 trunk 4} {
  set next {}
  for {set first 0} {$first < [llength $level]} {incr first $size} {
    set group [lrange $level $first [expr {$first + $size - 1}]]
    set heights [lmap entry $group {lindex $entry 0}]
    set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    set name iso_${kind}_[llength $next]
    set loads [get_pins [lmap entry $group {lindex $entry 1}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $tree_x $y] \
      -buffer_name $name -net_name ${name}_net
    # The buffer's name gets a number appended, so it is found as the new driver of the loads.
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    lappend next [list $y [get_full_name $buffer]/A]
  }
  set level $next
}
puts "Isolation enable buffers by domain: [assign_domains [added_instances $before]]"
connect_supplies

# TIE CELLS AND ELECTRICAL REPAIR
# One tie cell per load keeps every tie inside the domain of the pin that it holds.
set before [instance_names]
foreach {cell port} $kit_tie_cells {
  repair_tie_fanout -separation 1 $cell/$port
}
estimate_parasitics -placement
repair_design
# The clamps keep the isolation enable on pin B, where the crossing constraints find it, and are never copied
# outside the slice, so repair neither swaps nor clones gates.
repair_timing -setup -max_passes 4 -skip_pin_swap -skip_gate_cloning
cap_slvt_share $slvt_share_max
puts "Repair cells by domain: [assign_domains [added_instances $before]]"
connect_supplies

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_supplies

# TIMING
estimate_parasitics -placement
report_slack_by_clock $build_dir/place_timing.rpt
report_worst_paths $build_dir/worst_paths.txt {clk_core 20 clk_seam 10 clk_cfg 5 {path delay} 10}
check_ports_constrained

save_stage placed
