source flow/lib/stage.tcl
source flow/lib/domains.tcl

load_stage grouted {slow fast}
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The router takes the guides that the global router left in the database. It runs on twelve threads, which
# leaves three cores to other work, and results repeat only at that count. On eight threads, shared with other
# runs, the route of run 09 took three hours.
# The router stops after its twentieth pass. In runs 09 and 11 the count fell to two markers by the sixth pass and
# no later pass changed it, so passes past twenty only spend time; what is left goes to the ECO stage.
# DROUTE_END_ITER lowers the limit for a trial that judges the first passes only.
# The router writes its markers after every pass (route_drc.rpt-N.rpt beside the final report), so that a
# slow or stalled pass can be read while it runs: where the markers lie names the workers that hold a pass.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 20}]
set_thread_count 12
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $end_iteration \
  -drc_report_iter_step 1 -save_guide_updates -verbose 1
set markers [count_route_markers $build_dir/route_drc.rpt]
puts "Router markers after detailed route: $markers"
# The routing is kept before fill, so that a failure there costs minutes and not the route.
write_db $build_dir/routed_unfilled.odb

# FILL
# Fillers and decaps take the gaps that placement left, and join the domain of the region they lie in.
set before [instance_names]
filler_placement $kit_fill_cells
puts "Fill cells split at region edges: [split_region_edge_fill]"
puts "Fill cells by region: [assign_domains_by_place [added_instances $before]]"
connect_supplies
check_supplies
check_placement -verbose

# Markers left here go to the ECO stage, so the database is kept either way.
save_stage routed
