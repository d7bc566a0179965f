source flow/lib/stage.tcl

# THRESHOLD SWAPS ON THE ROUTED ECO
# The repair stage (flow/eco_apply.tcl) times the cells that it changes on estimated wires, and their routed wires
# can be slower: run 24's repair read +3.7 ps setup, and the extraction of its routed ECO read -9.4 ps on ten of
# the tracker's commit registers, the same figure as sign-off's. This session extracts the routed ECO with the
# kit's rules, swaps the LVT and RVT cells of the worst path into each endpoint below the setup target to their
# SLVT twins, whose footprint and pins are the same, so that no wire changes and the extraction stays valid, and
# lists the swaps. Extraction drops the router's patches from the database in memory (see flow/eco.tcl), so this
# session saves no database: flow/eco_vt_apply.tcl makes the swaps on the database as routed.
# The setup target of 5 ps is a chosen margin, not a measured gap: on run 24's routed ECO this extraction and
# sign-off's read the same worst setup and hold (-9.4 and +3.3 ps). Hold may not fall below the smaller of its
# figure before the swaps and the hold floor, and SLVT may not pass the flow's share.
# ECO_VT_TARGET_PS raises the target for the stage's fault case (make eco-vt-fault).
set vt_setup_target_ps [expr {[info exists ::env(ECO_VT_TARGET_PS)] ? $::env(ECO_VT_TARGET_PS) : 5.0}]
set vt_hold_floor_ps 2.0
set vt_max_rounds 10

file delete -force $build_dir/eco_vt_swaps.txt
load_stage eco_routed {slow fast}
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_routing_layers -signal M2-M7 -clock M4-M7
puts "Instances and nets renamed for the SPEF reader: [plain_spef_names]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Routed ECO on extracted parasitics: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# The worst path into each endpoint below the target, from the endpoint back to its launching register or macro
proc swap_paths_below {target_ps max_rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set target [expr {$target_ps * 1e-12}]
  set swaps {}
  for {set round 1} {$round <= $max_rounds && [sta::worst_slack_cmd max] < $target} {incr round} {
    set swapped 0
    # find_timing_paths takes the slack bound in the library's time unit, the worst slack command gives seconds.
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max [sta::time_sta_ui $target]] {
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name $pin]
        set name [string range $name 0 [expr {[string last / $name] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
        }
        if {$inst eq "NULL"} {
          error "no instance $name in the database"
        }
        set master [[$inst getMaster] getName]
        # The launching register takes its twin as well; a clock gate keeps its master, as it is in the clock tree.
        if {![string match ICG* $master] && [regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
          set twin [$db findMaster ${stem}SL]
          if {$twin eq "NULL"} {
            error "no SLVT twin of $master"
          }
          $inst swapMaster $twin
          lappend swaps [list [$inst getName] $master ${stem}SL]
          incr swapped
        }
        if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG|fake)} $master]} break
      }
    }
    puts [format "SLVT swap round %d: %d cells, worst setup %.1f ps, worst hold %.1f ps" $round $swapped \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$swapped == 0} break
  }
  return $swaps
}

set swaps [swap_paths_below $vt_setup_target_ps $vt_max_rounds]
set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
puts [format "After %d SLVT swaps: worst setup %.1f ps, worst hold %.1f ps, SLVT %d of %d cells (%.1f%%)" \
  [llength $swaps] $setup_after $hold_after $slvt $cells [expr {100 * $share}]]
report_slack_by_clock $build_dir/eco_vt_timing.rpt
report_worst_paths $build_dir/eco_vt_worst_paths.txt {clk_core 20 clk_seam 10 clk_cfg 5 {path delay} 10}

# The stage fails, and writes no swap list, rather than let a database that misses its target be saved.
set misses {}
if {$setup_after < $vt_setup_target_ps} {
  lappend misses [format "setup %.1f ps is below the target of %.1f ps" $setup_after $vt_setup_target_ps]
}
if {$hold_after < min($hold_before, $vt_hold_floor_ps)} {
  lappend misses [format "hold fell from %.1f ps to %.1f ps" $hold_before $hold_after]
}
if {$share > $slvt_share_max} {
  lappend misses [format "SLVT share %.1f%% is above %.1f%%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}
if {[llength $misses] > 0} {
  error "threshold swaps: [join $misses {; }]"
}
set file [open $build_dir/eco_vt_swaps.txt w]
foreach swap $swaps {
  lassign $swap name old new
  puts $file "$name $old $new"
}
close $file
puts "Stage eco_vt took [expr {[clock seconds] - $stage_start}] s"
