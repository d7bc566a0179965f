source flow/lib/stage.tcl
source flow/lib/domains.tcl

load_stage routed {slow fast}
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_dont_use [get_lib_cells -quiet [lmap pattern $dont_use_cells {string cat */ $pattern}]]
set_routing_layers -signal M2-M7 -clock M4-M7

# EXTRACTED TIMING
# The kit has one extraction rule set, so both corners read the same SPEF.
proc extract_both_corners {spef} {
  global kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_both_corners $build_dir/routed.spef
report_slack_by_clock $build_dir/routed_timing.rpt
set violations [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0}]
# Markers that the detailed router left after its last pass are cleared by the ECO route too.
set markers [count_route_markers $build_dir/route_drc.rpt]
puts "Timing violations after extraction: $violations; router markers left: $markers"

# ECO ROUND
# Only new and resized cells may move: every other cell is locked around legalization. Nets whose pins moved lose
# their wires and are routed again from incremental guides. With timing met, the round only routes again, which
# takes up the markers.
if {$violations || $markers > 0} {
  remove_fillers
  set before [instance_names]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$violations} {
    repair_timing -setup -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning
    cap_slvt_share $slvt_share_max
  }
  set added [added_instances $before]
  puts "ECO cells by domain: [assign_domains $added]"

  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $changed] cells new or resized, [dict size $nets] nets to route again"
  connect_supplies
  global_route -end_incremental
  # Nothing runs beside the ECO route, so it takes the twelve threads of the detailed route.
  set_thread_count 12
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 20 -verbose 1
  puts "Router markers after the ECO route: [count_route_markers $build_dir/eco_drc.rpt]"

  set before [instance_names]
  filler_placement $kit_fill_cells
  puts "Fill cells split at region edges: [split_region_edge_fill]"
  puts "Fill cells by region: [assign_domains_by_place [added_instances $before]]"
  connect_supplies
  extract_both_corners $build_dir/eco.spef
  report_slack_by_clock $build_dir/eco_timing.rpt
}

check_supplies
check_placement -verbose
save_stage final
