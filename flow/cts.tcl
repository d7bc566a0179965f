source flow/lib/stage.tcl
source flow/lib/domains.tcl
source flow/lib/clock.tcl

load_stage placed {slow fast}
read_sdc_strict $flow_sdc
set_dont_use [get_lib_cells -quiet [lmap pattern $dont_use_cells {string cat */ $pattern}]]
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK TREES
set before [instance_names]
source flow/payette_cwd/clock.tcl
puts "Clock buffers by domain: [assign_domains [added_instances $before]]"
connect_supplies

# PROPAGATED CLOCKS
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
estimate_parasitics -placement

# TIMING REPAIR
set before [instance_names]
# No pin swaps or clones, to keep the clamps' enable on pin B and every clamp in the slice
repair_timing -setup -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning
set added [added_instances $before]
puts "Repair cells by domain: [assign_domains $added]"
report_added_cells $added
connect_supplies
# A failed legalization keeps its database for the layout picture.
if {[catch detailed_placement message]} {
  save_stage cts_failed
  error $message
}
check_placement -verbose
check_constraints

estimate_parasitics -placement
report_slack_by_clock $build_dir/cts_timing.rpt
save_stage cts
