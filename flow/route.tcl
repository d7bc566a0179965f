source flow/lib/stage.tcl
source flow/lib/domains.tcl

load_stage cts {slow fast}
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_dont_use [get_lib_cells -quiet [lmap pattern $dont_use_cells {string cat */ $pattern}]]

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the power meshes only.
set_routing_layers -signal M2-M7 -clock M4-M7
# Each pair is a layer (or range) and its adjustment, applied in order. GRT_ADJUSTMENTS replaces the list for a
# trial flow in a build folder of its own.
set layer_adjustments {M2-M7 0.25 M2 0.45}
if {[info exists ::env(GRT_ADJUSTMENTS)]} {
  set layer_adjustments $::env(GRT_ADJUSTMENTS)
}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
puts "Global routing layer adjustments: $layer_adjustments"
tee -variable log {global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose}
stop_on_overflow $log grouted_congested

# TIMING REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
set before [instance_names]
# Extracted slews at SS run past the global-route estimates that repair works on: on run 13, 119 pins passed the
# 0.32 ns limit after extraction, worst 0.391 ns (22% over). Repair therefore aims 25% below the limit.
repair_design -slew_margin 25
repair_timing -setup -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning
cap_slvt_share $slvt_share_max
puts "Repair cells by domain: [assign_domains [added_instances $before]]"
connect_supplies
detailed_placement
check_placement -verbose

# Cells that moved or came new get their guides again.
global_route -start_incremental
tee -variable log {global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt -allow_congestion -verbose}
stop_on_overflow $log grouted_congested

check_supplies
estimate_parasitics -global_routing
report_slack_by_clock $build_dir/grouted_timing.rpt
report_worst_paths $build_dir/grouted_worst_paths.txt {clk_core 20 clk_seam 10 clk_cfg 5 {path delay} 10}
save_stage grouted
