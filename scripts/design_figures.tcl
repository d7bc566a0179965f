source flow/payette_cwd/setup.tcl

# BOUNDS
# SLVT at most 25% of the standard cells, fillers and taps left out, from the specification's clock requirements
set slvt_share_bound [expr {100.0 * $slvt_share_max}]
set clock_ports {clk_core clk_seam clk_cfg}

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(FIGURES_DB) holds no design"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# CLOCK NETWORK
# Buffers and inverters are followed from each clock pin, through the clock gates, to the register clock pins.
set clock_cells [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock pin $port"
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $clock_cells [$inst getName]] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# CELLS BY KIND
set counts [dict create logic 0 buffers 0 "clock buffers" 0 "clock gates" 0 flops 0 macros 0]
set cell_area 0.0
set macro_area 0.0
set left_out 0
set slvt 0
set spare_counts [dict create "spare cells" 0 "spare tie cells" 0]
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  # Spares and their tie cells serve no function until a metal-only ECO uses them, so they are counted apart.
  if {[string match spare_* [$inst getName]]} {
    dict incr spare_counts [expr {[string match spare_tie_* [$inst getName]] ? "spare tie cells" : "spare cells"}]
    set spare_area [expr {$spare_area + [area $master]}]
    continue
  }
  # Fillers and decaps take the gaps that placement left, so their area is left out too, and a final database
  # reads the same utilization as the stages before fill.
  if {![regexp {^(FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    error "[$inst getName] is of type [$master getType]"
  }
  incr slvt [string match *_SL $name]
  if {[string match ICG* $name]} {
    dict incr counts "clock gates"
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    dict incr counts "clock buffers"
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts macros]}]
if {$cells == 0} {
  error "$::env(FIGURES_DB) holds no standard cells"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "%-34s %.2f x %.2f um, aspect %.2f:1" die [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}]]
puts [format "%-34s %.2f x %.2f um, aspect %.2f:1, %.0f um2" core [um [$core dx]] [um [$core dy]] \
  [expr {double([$core dx]) / [$core dy]}] $core_area]

# UTILIZATION
# Taps count as cells here, as in the placement figures of the sign-off report; fillers and decaps do not.
puts [format "%-34s %.1f%%" "cells and macros over the core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "%-34s %.1f%% (%.0f um2 of %.0f um2)" "cells over the core less macros" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]
puts [format "%-34s %.1f%% (%.0f um2 more)" "with the spares and their ties" \
  [expr {100.0 * ($cell_area + $spare_area) / ($core_area - $macro_area)}] $spare_area]

# COUNTS
dict for {kind count} $counts {
  puts [format "%-34s %d" $kind $count]
}
puts [format "%-34s %d" "standard cells" $cells]
dict for {kind count} $spare_counts {
  puts [format "%-34s %d, left out" $kind $count]
}
puts [format "%-34s %d" "fillers and taps, left out" $left_out]

# SLVT SHARE
set share [expr {100.0 * $slvt / $cells}]
set ok [expr {$share <= $slvt_share_bound}]
puts [format "%-6s SLVT share at most %.0f%%: %d of %d standard cells, %.1f%%" [expr {$ok ? "PASS" : "MISS"}] \
  $slvt_share_bound $slvt $cells $share]
if {!$ok} {
  error "SLVT share over its bound"
}

# PLACED DENSITY BY UNIT
# Figures only, with no bound: the standard-cell area in 10 x 10 um bins, over the part of each bin that no macro
# covers, for the bins in which a unit holds the most cell area. Cells go by the first part of their name, so the
# buffers that repair and the clock tree add count as "other", and so do the spares, whose area the bins hold. Fillers and taps are left out; placement blockages
# are not subtracted. Units of under 1,000 cells are counted together.
set bin_um 10.0
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set bins_x [expr {int(ceil([um [$core dx]] / $bin_um))}]
set bins_y [expr {int(ceil([um [$core dy]] / $bin_um))}]
set free [dict create]
set used [dict create]
set by_unit [dict create]
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    set x0 [expr {$core_x0 + $i * $bin_um}]
    set y0 [expr {$core_y0 + $j * $bin_um}]
    set x1 [expr {min($x0 + $bin_um, [um [$core xMax]])}]
    set y1 [expr {min($y0 + $bin_um, [um [$core yMax]])}]
    dict set free $i,$j [expr {($x1 - $x0) * ($y1 - $y0)}]
    dict set used $i,$j 0.0
  }
}
proc add_overlap {varname key bx0 by0 bx1 by1 x0 y0 x1 y1 sign} {
  upvar $varname bins
  set dx [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set dy [expr {min($by1, $y1) - max($by0, $y0)}]
  if {$dx > 0 && $dy > 0} {
    dict set bins $key [expr {[dict get $bins $key] + $sign * $dx * $dy}]
  }
}
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {[$master isBlock]} {
    for {set i 0} {$i < $bins_x} {incr i} {
      for {set j 0} {$j < $bins_y} {incr j} {
        set bx0 [expr {$core_x0 + $i * $bin_um}]
        set by0 [expr {$core_y0 + $j * $bin_um}]
        add_overlap free $i,$j $bx0 $by0 [expr {$bx0 + $bin_um}] [expr {$by0 + $bin_um}] $x0 $y0 $x1 $y1 -1
      }
    }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit] || $unit eq [$inst getName]} {
    set unit other
  }
  dict incr unit_cells $unit
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  set i [expr {min($bins_x - 1, max(0, int(($cx - $core_x0) / $bin_um)))}]
  set j [expr {min($bins_y - 1, max(0, int(($cy - $core_y0) / $bin_um)))}]
  set a [area $master]
  dict set used $i,$j [expr {[dict get $used $i,$j] + $a}]
  dict set by_unit $i,$j,$unit [expr {[dict exists $by_unit $i,$j,$unit] ? [dict get $by_unit $i,$j,$unit] + $a : $a}]
}
set unit_bins [dict create]
set densest 0.0
set densest_bin ""
dict for {key cell_um2} $used {
  set room [dict get $free $key]
  if {$room < 0.25 * $bin_um * $bin_um} continue
  set density [expr {100.0 * $cell_um2 / $room}]
  if {$density > $densest} {
    set densest $density
    set densest_bin $key
  }
  set best ""
  set best_area 0.0
  dict for {unit_key a} $by_unit {
    lassign [split $unit_key ,] i j unit
    if {"$i,$j" eq $key && $a > $best_area} {
      set best $unit
      set best_area $a
    }
  }
  if {$best ne ""} {
    dict lappend unit_bins $best $density
  }
}
set small 0
foreach unit [lsort [dict keys $unit_cells]] {
  if {[dict get $unit_cells $unit] < 1000} {
    incr small [dict get $unit_cells $unit]
    continue
  }
  set densities [expr {[dict exists $unit_bins $unit] ? [dict get $unit_bins $unit] : {}}]
  if {[llength $densities] == 0} {
    puts [format "%-34s %d cells, leads no bin" "density of $unit" [dict get $unit_cells $unit]]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}]
  puts [format "%-34s %d cells, leads %d bins, mean %.1f%%, highest %.1f%%" "density of $unit" \
    [dict get $unit_cells $unit] [llength $densities] $mean [tcl::mathfunc::max {*}$densities]]
}
puts [format "%-34s %d cells, not shown" "units under 1,000 cells" $small]
lassign [split $densest_bin ,] i j
puts [format "%-34s %.1f%% in the bin at (%.0f, %.0f) um" "densest 10 um bin" $densest \
  [expr {$core_x0 + $i * $bin_um}] [expr {$core_y0 + $j * $bin_um}]]
