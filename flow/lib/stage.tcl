source flow/lib/kit.tcl
source flow/payette_cwd/setup.tcl

set build_dir $::env(BUILD_DIR)
set stage_start [clock seconds]
set_thread_count $threads

# VIEWS
proc read_physical_views {} {
  global kit_tech_lef vt_list macro_names
  read_lef $kit_tech_lef
  foreach lef [concat [kit_cell_lefs $vt_list] [kit_macro_lefs $macro_names]] {
    read_lef $lef
  }
}

proc read_timing_views {corners} {
  global kit_corners vt_list macro_names kit_dir
  source $kit_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach {corner code volts degrees} $kit_corners {
    if {$corner ni $corners} continue
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [kit_cell_libs $code $vt_list] [kit_macro_libs $macro_names]] {
      read_liberty {*}$corner_args $lib
    }
  }
}

# Wire parasitics of the kit for estimates before routing; needs a linked design
proc set_wire_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

# STAGES
proc load_stage {name corners} {
  global build_dir
  read_timing_views $corners
  read_db $build_dir/$name.odb
  set_wire_parasitics
}

proc save_stage {name} {
  global build_dir stage_start
  write_db $build_dir/$name.odb
  write_verilog $build_dir/$name.v
  write_def $build_dir/$name.def
  puts "Stage $name took [expr {[clock seconds] - $stage_start}] s"
}

# The SDC must name only objects that exist, so every warning that the timer gives while reading it stops the flow.
proc read_sdc_strict {file} {
  tee -variable log [list read_sdc $file]
  set misses [regexp -all -inline -line {^.*WARNING STA.*$} $log]
  if {[llength $misses] > 0} {
    error "$file names objects that do not exist:\n[join $misses \n]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and clocks on clocks stop the flow.
proc check_constraints {} {
  tee -variable log {check_setup -verbose}
  if {[string trim $log] ne ""} {
    error "check_setup is not clean:\n$log"
  }
}

# check_setup passes a port without a delay, so the unconstrained ends are read as well. Register clock pins show
# there as clock-as-data ends and are left out, and the ports among the rest stop the flow. This search changes
# how repair_timing counts its endpoints afterwards, so it runs only once repair is done.
proc check_ports_constrained {} {
  tee -variable text -quiet {report_checks -path_delay max -unconstrained -path_group unconstrained -format end -group_path_count 1000000}
  set ports {}
  set inner {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s.*\sINF\s} $line -> pin] || [regexp {/(CLK|clk|wclk|rclk)$} $pin]} continue
    if {[string first / $pin] < 0} {
      lappend ports $pin
    } else {
      lappend inner $pin
    }
  }
  if {[llength $ports] > 0} {
    error "check_setup is not clean: unconstrained ports [join $ports]"
  }
  puts "Unconstrained inner pins: [llength $inner] [lrange $inner 0 9]"
}

# Every macro is placed and fixed, lies inside the core and on the manufacturing grid, keeps an orientation that
# a FinFET macro allows, overlaps no other macro and stays on one side of every region boundary.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        set inside [expr {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] \
          && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]}]
        set apart [expr {[$box xMax] <= [$boundary xMin] || [$box xMin] >= [$boundary xMax] \
          || [$box yMax] <= [$boundary yMin] || [$box yMin] >= [$boundary yMax]}]
        if {!$inside && !$apart} {
          lappend faults "$name straddles region [$region getName]"
        }
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "Macros checked: [llength $macros]"
}

# Worst setup and hold slack of each clock's endpoints, with the worst setup path of each in the report file
proc report_slack_by_clock {report} {
  set file [open $report w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    tee -variable text -quiet [list report_checks -path_delay max -path_group $name -format full_clock_expanded -digits 1]
    puts $file $text
    set setup [expr {[regexp {(-?[0-9.]+)\s+slack} $text -> value] ? $value : "none"}]
    tee -variable text -quiet [list report_checks -path_delay min -path_group $name -digits 1]
    set hold [expr {[regexp {(-?[0-9.]+)\s+slack} $text -> value] ? $value : "none"}]
    puts "$name worst setup slack $setup ps, worst hold slack $hold ps"
    puts $file "$name worst setup slack $setup ps, worst hold slack $hold ps"
  }
  # Bounds of the crossings and the isolation level are timed in a group of their own.
  tee -variable text -quiet {report_checks -path_delay max -path_group {{path delay}} -format full -digits 1}
  puts $file $text
  set bound [expr {[regexp {(-?[0-9.]+)\s+slack} $text -> value] ? $value : "none"}]
  puts "max_delay bounds worst slack $bound ps"
  puts $file "max_delay bounds worst slack $bound ps"
  tee -variable text -quiet {report_tns -digits 1}
  puts $file $text
  close $file
}

proc box_inside {box boundaries} {
  foreach boundary $boundaries {
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] \
      && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      return 1
    }
  }
  return 0
}

# Movable cell area over the free row area outside the regions, the densest part of the core, plus a margin
proc placement_density {margin} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    lappend regions {*}[$region getBoundaries]
  }
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![box_inside $box $regions]} {
      set free [expr {$free + double([$box dx]) * [$box dy]}]
    }
  }
  set movable 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      set free [expr {$free - $area}]
    } else {
      set movable [expr {$movable + $area}]
    }
  }
  set density [expr {min(0.95, $movable / $free + $margin)}]
  puts [format "Always-on rows: %.0f um2 free, %.0f um2 of cells, target density %.2f" \
    [expr {$free / 1e6}] [expr {$movable / 1e6}] $density]
  return $density
}

# SLVT may take at most the given share of the cells. Above it, the SLVT cells with the most setup slack return to
# LVT, whose masters have the same footprint and pins, until the share is met.
proc cap_slvt_share {limit} {
  set db [ord::get_db]
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  set excess [expr {[llength $slvt] - int(floor($limit * $cells))}]
  if {$excess > 0} {
    set ranked {}
    foreach inst $slvt {
      set slack 1e9
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      lappend ranked [list $slack $inst]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
      set inst [lindex $entry 1]
      set name [[$inst getMaster] getName]
      $inst swapMaster [$db findMaster [string range $name 0 end-2]L]
    }
  }
  puts [format "SLVT cells: %d of %d, %d returned to LVT" [llength $slvt] $cells [expr {max(0, $excess)}]]
}

# The worst paths of each clock, one per endpoint, as a table for the RTL owners. Depth counts the cells after the
# startpoint, and the units are those of the cells on the path, in order.
proc report_worst_paths {report counts} {
  set file [open $report w]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  foreach {clock count} $counts {
    puts $file "$clock: $count worst endpoints (slack ps, depth in cells, of them buffers and inverters)"
    puts $file [format "%-8s %-6s %-5s %-44s %-60s %s" slack depth bufs startpoint endpoint units]
    foreach path_end [find_timing_paths -path_group [list $clock] -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      # Pins come from the endpoint back to the clock source, which is left out.
      set pins [lreverse [[$path_end path] pins]]
      if {[get_full_name [lindex $pins 0]] in $clock_ports} {
        set pins [lrange $pins 1 end]
      }
      set depth 0
      set buffers 0
      set units {}
      set launch [get_full_name [get_cells -quiet -of_objects [lindex $pins 0]]]
      foreach pin [lrange $pins 1 end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output" || [get_full_name $cell] eq $launch} continue
        incr depth
        if {[regexp {^(BUF|INV|HB)} [get_property [get_property $cell liberty_cell] name]]} {
          incr buffers
        }
        set name [get_full_name $cell]
        set unit [expr {[string match u_* $name] ? [lindex [split $name .] 0] : "top"}]
        if {[lindex $units end] ne $unit} {
          lappend units $unit
        }
      }
      set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
      set start [get_full_name [lindex $pins 0]]
      set end [get_full_name [lindex $pins end]]
      puts $file [format "%-8s %-6d %-5d %-44s %-60s %s" $slack $depth $buffers $start $end [join $units " > "]]
    }
    puts $file ""
  }
  close $file
}

# The global router's last congestion table ends in a Total row, whose last figure is the overflow. Any overflow
# stops the flow once the database is saved for the congestion map.
proc stop_on_overflow {log congested_stage} {
  set totals [regexp -all -inline -line {^Total\s.*$} $log]
  if {[llength $totals] == 0} {
    error "no congestion table in the global router's report"
  }
  set overflow [lindex [lindex $totals end] end]
  if {![string is integer -strict $overflow]} {
    error "unreadable overflow in '[lindex $totals end]'"
  }
  puts "Global route overflow: $overflow"
  if {$overflow > 0} {
    save_stage $congested_stage
    error "global route left an overflow of $overflow"
  }
}

# Markers in the router's report, one per violation box
proc count_route_markers {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -line {^\s*bbox\s*=} $text]
}

# Names that carry an escaped underscore ('\_') stop OpenSTA's SPEF reader (STA-1670). The clock stage makes such
# names for the SRAM clock buffers and their nets, from the escaped brackets of the SRAMs' instance names (32 in
# run 13). The backslashes are dropped before extraction, and a name that is taken already stops the stage.
proc plain_spef_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach kind {Insts Nets} find {findInst findNet} {
    foreach object [$block get$kind] {
      set name [$object getName]
      if {[string first "\\_" $name] < 0} continue
      set plain [string map [list "\\_" "_"] $name]
      if {[$block $find $plain] ne "NULL"} {
        error "cannot rename $name: $plain exists"
      }
      $object rename $plain
      incr renamed
    }
  }
  return $renamed
}

# Setup repair that keeps the layout: the cells of the worst path into each failing endpoint, from the endpoint
# back to its launching register or macro, take their SLVT twins, whose footprint and pins are the same. Rounds
# repeat until setup is met, a round swaps nothing, or max_rounds have run. repair_timing -sequence vt_swap, the
# resizer's own move for this, crashed on run 13's routed database (signal 11 in repairSetup).
proc swap_failing_paths_to_slvt {max_rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $max_rounds && [sta::worst_slack_cmd max] < 0} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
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
        if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
          set twin [$db findMaster ${stem}SL]
          if {$twin eq "NULL"} {
            error "no SLVT twin of $master"
          }
          $inst swapMaster $twin
          incr swapped
        }
        if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|fake)} $master]} break
      }
    }
    puts [format "SLVT swap round %d: %d cells, worst setup %.1f ps" $round $swapped \
      [expr {[sta::worst_slack_cmd max] * 1e12}]]
    incr total $swapped
    if {$swapped == 0} break
  }
  return $total
}
