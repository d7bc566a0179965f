source flow/lib/stage.tcl
source flow/lib/domains.tcl

load_stage routed {slow fast}
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_dont_use [get_lib_cells -quiet [lmap pattern $dont_use_cells {string cat */ $pattern}]]
set_routing_layers -signal M2-M7 -clock M4-M7

# SPEF NAMES
puts "Instances and nets renamed for the SPEF reader: [plain_spef_names]"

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
# Markers that the detailed router left after its last pass are counted and reported.
set markers [count_route_markers $build_dir/route_drc.rpt]
puts "Timing violations after extraction: $violations; router markers left: $markers"

# ECO ROUND
# The round keeps every cell's footprint and every wire: setup is repaired by threshold swaps alone along the
# failing paths (swap_failing_paths_to_slvt), which change no layout but the implant, so that nothing is routed
# again. The SLVT cap then returns the SLVT cells with the most slack to LVT if the share is passed. A routed ECO (new and resized cells legalized, their
# nets routed again from incremental guides) was tried on run 13's routed database and routed every net again from
# its guides (389,350 vertical wires in track assignment, 1.9 million violations at 60% of its first pass, 37.8 GB),
# and was stopped. Hold misses and router markers left here therefore stay, and the stage reports them.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$violations} {
  puts "Cells swapped to SLVT: [swap_failing_paths_to_slvt 10]"
  cap_slvt_share $slvt_share_max
  report_slack_by_clock $build_dir/eco_timing.rpt
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "After the ECO round: worst setup %.1f ps, worst hold %.1f ps, router markers %d" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] $markers]

# The round's swaps are written out and made on the routed database by flow/eco_apply.tcl, since extraction drops the
# router's patches from the database in memory: run 13's first final database, saved here after extraction, had
# none, and sign-off read 22,364 M2 minimum-area misses on it.
set file [open $build_dir/eco_swaps.txt w]
set swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $file "[$inst getName] $master"
    incr swaps
  }
}
close $file
puts "Swaps written for the routed database: $swaps"
puts "Stage eco took [expr {[clock seconds] - $stage_start}] s"
