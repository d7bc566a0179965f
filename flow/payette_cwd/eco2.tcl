source flow/lib/stage.tcl
source flow/lib/domains.tcl
source flow/eco_lib.tcl
package require json
package require json::write

set start_dir $::env(ECO_START)
read_timing_views {slow fast}
read_db $start_dir/final.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
puts [format "Release 1.1 database: worst setup %.1f ps, worst hold %.1f ps on placement estimates" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set handle [open flow/payette_cwd/spares.json]
set spares [json::json2dict [read $handle]]
close $handle
set tie_master [$db findMaster [dict get $spares tie_cell]]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc is_logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
    && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Cell area of each 10 um bin over the part that no macro covers, with fill left out, as the design figures count it
proc bin_densities {bin_um} {
  set block [ord::get_db_block]
  set core [box_um [$block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1
  set bins_x [expr {int(ceil(($cx1 - $cx0) / $bin_um))}]
  set bins_y [expr {int(ceil(($cy1 - $cy0) / $bin_um))}]
  for {set i 0} {$i < $bins_x} {incr i} {
    for {set j 0} {$j < $bins_y} {incr j} {
      set x0 [expr {$cx0 + $i * $bin_um}]
      set y0 [expr {$cy0 + $j * $bin_um}]
      set free($i,$j) [expr {(min($x0 + $bin_um, $cx1) - $x0) * (min($y0 + $bin_um, $cy1) - $y0)}]
      set used($i,$j) 0.0
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$master isBlock]} {
      foreach key [array names free] {
        lassign [split $key ,] i j
        set bx0 [expr {$cx0 + $i * $bin_um}]
        set by0 [expr {$cy0 + $j * $bin_um}]
        set dx [expr {min($bx0 + $bin_um, $x1) - max($bx0, $x0)}]
        set dy [expr {min($by0 + $bin_um, $y1) - max($by0, $y0)}]
        if {$dx > 0 && $dy > 0} {
          set free($key) [expr {$free($key) - $dx * $dy}]
        }
      }
      continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set i [expr {min($bins_x - 1, max(0, int((($x0 + $x1) / 2 - $cx0) / $bin_um)))}]
    set j [expr {min($bins_y - 1, max(0, int((($y0 + $y1) / 2 - $cy0) / $bin_um)))}]
    set used($i,$j) [expr {$used($i,$j) + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set bins {}
  foreach key [lsort [array names free]] {
    lassign [split $key ,] i j
    lappend bins [list $i $j $used($key) $free($key)]
  }
  return $bins
}

# PLACED DESIGN FOR THE PLAN
# The cluster points follow the cells of each unit, the free room of each bin and the floorplan's regions and
# macros, all read from the database.
json::write indented 0
set bin_um [dict get $spares bin_um]
set cells_json {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set group [group_of $inst]
  lappend cells_json [json::write object name [json::write string [$inst getName]] \
    domain [json::write string [expr {$group eq "seam" ? "seam" : "aon"}]] group [json::write string $group] \
    x [expr {($x0 + $x1) / 2}] y [expr {($y0 + $y1) / 2}] area [expr {($x1 - $x0) * ($y1 - $y0)}]]
}
set bins_json {}
foreach bin [bin_densities $bin_um] {
  lassign $bin i j used free
  lappend bins_json [json::write object i $i j $j used $used free $free]
}
set macros_json {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros_json [json::write object name [json::write string [$inst getName]] \
      box [json::write array {*}[box_um [$inst getBBox]]]]
  }
}
set areas {}
set inputs {}
foreach master_name [lsort -unique [concat [dict keys [dict get $spares kinds aon]] \
    [dict keys [dict get $spares kinds seam]] [dict get $spares tie_cell]]] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for the spares"
  }
  lappend areas $master_name [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  lappend inputs $master_name [llength [input_pins $master]]
}
set regions {}
foreach name {seam slice} {
  set boundary [lindex [[[$block findGroup $name] getRegion] getBoundaries] 0]
  lappend regions $name [json::write array {*}[box_um $boundary]]
}
set handle [open $build_dir/spare_design.json w]
puts $handle [json::write object core [json::write array {*}[box_um [$block getCoreArea]]] \
  regions [json::write object {*}$regions] macros [json::write array {*}$macros_json] \
  bins [json::write array {*}$bins_json] cells [json::write array {*}$cells_json] \
  master_areas [json::write object {*}$areas] master_inputs [json::write object {*}$inputs]]
close $handle
exec python3 flow/spare_plan.py flow/payette_cwd/spares.json $build_dir/spare_design.json \
  $build_dir/spare_clusters.json >@ stdout
set handle [open $build_dir/spare_clusters.json]
set clusters [dict get [json::json2dict [read $handle]] clusters]
close $handle

# Guides for every net, so that the incremental global route can tell which nets the ECO changed. A trial of the
# plan alone (ECO_PLAN_ONLY) places the spares and stops after the plan checks.
set plan_only [info exists ::env(ECO_PLAN_ONLY)]
if {!$plan_only} {
  global_route -allow_congestion -verbose
  global_route -start_incremental
}
set before [instance_names]

# SPARE CELLS
# Every cluster of a domain holds the same kinds. A cluster's cells start on its point, and the legalizer takes
# them to the nearest free sites with every other cell held. Seam spares join the seam group first, so that they
# stay on VDD_SEAM rows.
remove_fillers
set seam_group [$block findGroup seam]
set spare_cells {}
foreach cluster $clusters {
  set domain [dict get $cluster domain]
  set x [ord::microns_to_dbu [dict get $cluster x]]
  set y [ord::microns_to_dbu [dict get $cluster y]]
  set index 0
  dict for {master_name count} [dict get $spares kinds $domain] {
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${domain}_[dict get $cluster name]_$index]
      incr index
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$domain eq "seam"} {
        $seam_group addInst $inst
      }
      lappend spare_cells $inst
    }
  }
}
puts "Spare cells: [llength $spare_cells] in [llength $clusters] clusters"
set moved [legalize_in_place $spare_cells]
if {$moved > 0} {
  error "$moved placed cells had to move for the spares"
}

# TIE CELLS
# Each tie cell holds the inputs of the nearest spares of its own cluster, at most pins_per_tie of them, and
# starts at the middle of those pins.
set pins_per_tie [dict get $spares pins_per_tie]
set tie_cells {}
foreach cluster $clusters {
  set domain [dict get $cluster domain]
  set prefix spare_${domain}_[dict get $cluster name]_
  set pins {}
  foreach inst $spare_cells {
    if {![string match $prefix* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach pin [input_pins [$inst getMaster]] {
      lappend pins [list $y $x [$inst findITerm $pin]]
    }
  }
  set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
  set index 0
  for {set first 0} {$first < [llength $pins]} {incr first $pins_per_tie} {
    set group [lrange $pins $first [expr {$first + $pins_per_tie - 1}]]
    set name spare_tie_${domain}_[dict get $cluster name]_$index
    incr index
    set tie [odb::dbInst_create $block $tie_master $name]
    # Verilog keeps nets and instances in one name space, so the tie net takes a name of its own.
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm [dict get $spares tie_pin]] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry y x iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    if {$domain eq "seam"} {
      $seam_group addInst $tie
    }
    lappend tie_cells $tie
  }
}
puts "Spare tie cells: [llength $tie_cells]"
set moved [legalize_in_place $tie_cells]
if {$moved > 0} {
  error "$moved placed cells had to move for the tie cells"
}

# Spares and their ties are placed FIRM and marked don't-touch, so that no later repair sizes, buffers, moves or
# removes them.
connect_supplies
foreach inst [concat $spare_cells $tie_cells] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach inst $tie_cells {
  [[$inst findITerm [dict get $spares tie_pin]] getNet] setDoNotTouch 1
}
report_added_cells [added_instances $before]

# PLAN CHECKS
# The stage stops before routing if a spare lies outside its domain, in a mouth of the seam SRAM gap, in a bin
# above the bound, or if a cell lies beyond the reach of every full cluster.
set mouths {}
set handle [open $build_dir/spare_clusters.json]
set mouths [dict get [json::json2dict [read $handle]] mouths]
close $handle
set faults {}
set seam_box [box_um [lindex [[$seam_group getRegion] getBoundaries] 0]]
foreach inst [concat $spare_cells $tie_cells] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set in_seam [expr {$x >= [lindex $seam_box 0] && $x <= [lindex $seam_box 2]}]
  if {$in_seam != ([group_of $inst] eq "seam")} {
    lappend faults "[$inst getName] at ($x, $y) outside its domain"
  }
  foreach mouth $mouths {
    lassign $mouth mx0 my0 mx1 my1
    if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
      lappend faults "[$inst getName] at ($x, $y) in a mouth of the seam SRAM gap"
    }
  }
}
set bin_max [dict get $spares bin_max_pct]
set spare_bins [dict create]
set core [box_um [$block getCoreArea]]
foreach inst [concat $spare_cells $tie_cells] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict set spare_bins [expr {int((($x0 + $x1) / 2 - [lindex $core 0]) / $bin_um)}],[expr {int((($y0 + $y1) / 2 - [lindex $core 1]) / $bin_um)}] 1
}
set worst_bin 0.0
foreach bin [bin_densities $bin_um] {
  lassign $bin i j used free
  if {![dict exists $spare_bins $i,$j]} continue
  set density [expr {100.0 * $used / $free}]
  set worst_bin [expr {max($worst_bin, $density)}]
  if {$density > $bin_max} {
    lappend faults [format "bin at (%.1f, %.1f) um holds spares at %.1f%%" \
      [expr {[lindex $core 0] + $i * $bin_um}] [expr {[lindex $core 1] + $j * $bin_um}] $density]
  }
}
puts [format "Densest 10 um bin holding spare or tie cells: %.1f%%" $worst_bin]

# A cell's distance to a cluster is that to the cluster's farthest spare, which in Manhattan distance is the
# largest of four bounds over the rotated coordinates x + y and x - y.
set extents [dict create]
foreach inst $spare_cells {
  regexp {^spare_(aon|seam)_(c\d+)_\d+$} [$inst getName] -> domain cluster
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set u [expr {($x0 + $x1 + $y0 + $y1) / 2}]
  set v [expr {($x0 + $x1 - $y0 - $y1) / 2}]
  if {![dict exists $extents $domain $cluster]} {
    dict set extents $domain $cluster [list $u $u $v $v]
  }
  lassign [dict get $extents $domain $cluster] u0 u1 v0 v1
  dict set extents $domain $cluster [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] \
    [expr {max($v1, $v)}]]
}
set reach_bound [dict get $spares reach_um]
set reach [dict create aon 0.0 seam 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master] || [string match spare_* [$inst getName]]} continue
  set domain [expr {[group_of $inst] eq "seam" ? "seam" : "aon"}]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set u [expr {($x0 + $x1 + $y0 + $y1) / 2}]
  set v [expr {($x0 + $x1 - $y0 - $y1) / 2}]
  set nearest 1e9
  dict for {cluster extent} [dict get $extents $domain] {
    lassign $extent u0 u1 v0 v1
    set nearest [expr {min($nearest, max($u - $u0, $u1 - $u, $v - $v0, $v1 - $v))}]
  }
  if {$nearest > [dict get $reach $domain]} {
    dict set reach $domain $nearest
  }
  if {$nearest > $reach_bound} {
    lappend faults [format "%s lies %.1f um from the farthest spare of its nearest cluster" [$inst getName] $nearest]
  }
}
puts [format "Reach: always-on %.1f um, seam %.1f um, bound %.1f um" [dict get $reach aon] [dict get $reach seam] \
  $reach_bound]
if {[llength $faults] > 0} {
  error "spare placement misses its plan:\n[join [lrange $faults 0 19] \n]"
}
if {$plan_only} {
  save_stage spared
  exit 0
}

# ROUTING OF THE TIE NETS
# Only the tie nets are new. The incremental global route gives them guides, and the detailed router routes them
# and keeps every other wire.
tee -variable log \
  {global_route -end_incremental -congestion_report_file $build_dir/congestion_eco2.rpt -allow_congestion -verbose}
stop_on_overflow $log eco2_congested
set before_fill [instance_names]
filler_placement $kit_fill_cells
puts "Fill cells split at region edges: [split_region_edge_fill]"
puts "Fill cells by region: [assign_domains_by_place [added_instances $before_fill]]"
connect_supplies
check_supplies
check_placement -verbose
write_def $build_dir/eco2_unrouted.def
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
  save_stage eco2_unrouted
  exit 0
}

set_thread_count 12
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 20 -drc_report_iter_step 1 -verbose 1
write_def $build_dir/eco2_routed.def
exec python3 flow/route_patches.py $build_dir/eco2_unrouted.def $build_dir/eco2_routed.def \
  $build_dir/eco2_patches.txt >@ stdout
puts "Patches written back to kept nets: [restore_patches $build_dir/eco2_patches.txt]"
puts "Router markers after the spare ECO's route: [count_route_markers $build_dir/route_drc.rpt]"
save_stage routed
