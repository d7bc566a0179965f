source flow/lib/stage.tcl
source flow/lib/domains.tcl
source flow/eco_lib.tcl
source flow/eco_cones.tcl
package require json

set start_dir $::env(ECO_START)
read_timing_views {slow fast}
read_db $start_dir/final.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_dont_use [get_lib_cells -quiet [lmap pattern $dont_use_cells {string cat */ $pattern}]]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
puts [format "Release 1.0 database: worst setup %.1f ps, worst hold %.1f ps on placement estimates" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# CHANGED CONES
# The cones are found between the two synthesized netlists, where both have the same names and shapes. The
# release 1.0 database kept the synthesized names of registers and ports, so each leaf of a cone is found there.
set lefs [concat [kit_cell_lefs $vt_list] [kit_macro_lefs $macro_names]]
exec python3 flow/eco_cones.py $start_dir/synth.v $build_dir/synth.v $build_dir/eco_cones.json {*}$lefs \
  {*}[kit_cell_libs TT RVT] >@ stdout
set handle [open $build_dir/eco_cones.json]
set plan [json::json2dict [read $handle]]
close $handle
if {[llength [dict get $plan removed_registers]] > 0} {
  error "the patch removes registers, which this script does not handle: [dict get $plan removed_registers]"
}

# Guides for every net, so that the incremental global route can tell which nets the ECO changed
global_route -allow_congestion -verbose
global_route -start_incremental
set before [instance_names]
set touched_nets [dict create]

# CHANGED NAMED NETS
# A named net whose logic changed keeps its wires to its loads, and its old driver gives way to the new cone.
set dead_candidates {}
foreach root [dict get $plan roots] {
  if {![string match net:* [dict get $root root]]} continue
  set net [eco_net [dict get $root net]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend dead_candidates [$iterm getInst]
    }
  }
  dict set touched_nets [$net getName] 1
  puts "Driver of [$net getName] replaced"
}

# NEW CELLS AND REGISTERS
foreach kind {registers cells} {
  foreach cell [dict get $plan $kind] {
    set name [eco_db_name [dict get $cell name]]
    if {$kind eq "cells"} {
      set name [eco_cell_name $name]
    }
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
      error "cannot add $name of [dict get $cell master]"
    }
    odb::dbInst_create $block $master $name
  }
}
foreach kind {registers cells} {
  foreach cell [dict get $plan $kind] {
    set name [eco_db_name [dict get $cell name]]
    if {$kind eq "cells"} {
      set name [eco_cell_name $name]
    }
    set inst [$block findInst $name]
    dict for {pin reference} [dict get $cell pins] {
      set net [eco_net $reference]
      [$inst findITerm $pin] connect $net
      dict set touched_nets [$net getName] 1
    }
  }
}

# CHANGED ROOTS
# A changed register's data pin, or an output port, moves to its new cone. The cells that fed the old connection
# and now drive nothing are removed, back to the registers, ports and shared cells.
foreach root [dict get $plan roots] {
  set name [dict get $root root]
  if {[string match net:* $name]} continue
  set target [eco_net [dict get $root net]]
  if {[string match port:* $name]} {
    error "output port [string range $name 5 end] changed, which this script does not handle"
  }
  lassign [split $name /] inst_name pin
  set inst [$block findInst [eco_db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "changed register $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $target
  dict set touched_nets [$target getName] 1
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    if {[eco_net_loads $old] == 0 && [eco_net_driver $old] ne ""} {
      lappend dead_candidates [eco_net_driver $old]
    }
  }
  puts "Data pin [$inst getName]/$pin moved from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$target getName]"
}
set removed [eco_sweep $dead_candidates]
foreach name $::eco_swept_nets {
  dict set touched_nets $name 1
}
puts "Cells removed with nothing left to drive: [llength $removed]"
foreach name $removed {
  puts "  removed $name"
}

# PLACEMENT
# Each new cell starts at the centre of the placed pins that it connects to, which the legalizer then holds it
# near. Cells that reach only other new cells take their neighbours' centre on a later round.
set added [added_instances $before]
for {set round 0} {$round < 20} {incr round} {
  set unplaced 0
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set centre [eco_centre $inst]
    if {$centre eq ""} {
      incr unplaced
      continue
    }
    lassign $centre x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  if {$unplaced == 0} break
}
if {$unplaced > 0} {
  error "$unplaced new cells connect to no placed cell"
}
# Each new register takes the clock leaf of the register that shares its synthesized clock net and stands
# nearest to the cells that it reads.
foreach cell [dict get $plan registers] {
  set inst [$block findInst [eco_db_name [dict get $cell name]]]
  lassign [$inst getLocation] x y
  set best ""
  foreach sibling [dict get $cell siblings] {
    set other [$block findInst [eco_db_name $sibling]]
    if {$other eq "NULL"} continue
    set clock_pin [$other findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$clock_pin getNet] $sibling]
    }
  }
  if {$best eq ""} {
    error "no clock leaf for [dict get $cell name] (clock [dict get $cell clock])"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  dict set touched_nets [[lindex $best 1] getName] 1
  puts "Clock of [$inst getName] from the leaf of [lindex $best 2]"
}

puts "ECO cells: [llength $added] added, [llength $removed] removed"
report_added_cells $added
puts "ECO cells by domain: [assign_domains $added]"
connect_supplies
remove_fillers
puts "Cells that had to move for the ECO's cells: [legalize_in_place $added]"

# ROUTING OF THE CHANGED NETS
# The incremental global route routes the nets whose pins changed or moved. Their old wires come out too, so that
# the detailed router routes them again from the new guides and keeps every other wire.
tee -variable log \
  {global_route -end_incremental -congestion_report_file $build_dir/congestion_eco1.rpt -allow_congestion -verbose}
stop_on_overflow $log eco1_congested
set unwired 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "Nets routed again: [dict size $touched_nets], of which $unwired lost their wires"
set before_fill [instance_names]
filler_placement $kit_fill_cells
puts "Fill cells split at region edges: [split_region_edge_fill]"
puts "Fill cells by region: [assign_domains_by_place [added_instances $before_fill]]"
connect_supplies
check_supplies
check_placement -verbose
write_def $build_dir/eco1_unrouted.def
puts [format "After the functional ECO on placement estimates: worst setup %.1f ps, worst hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
  save_stage eco1_unrouted
  exit 0
}

set_thread_count 12
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 20 -drc_report_iter_step 1 -verbose 1
write_def $build_dir/eco1_routed.def
exec python3 flow/route_patches.py $build_dir/eco1_unrouted.def $build_dir/eco1_routed.def \
  $build_dir/eco1_patches.txt >@ stdout
puts "Patches written back to kept nets: [restore_patches $build_dir/eco1_patches.txt]"
puts "Router markers after the functional ECO's route: [count_route_markers $build_dir/route_drc.rpt]"
save_stage routed
