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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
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
# Taps count as cells here, as in the placement figures of the sign-off report.
puts [format "%-34s %.1f%%" "cells and macros over the core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "%-34s %.1f%% (%.0f um2 of %.0f um2)" "cells over the core less macros" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]

# COUNTS
dict for {kind count} $counts {
  puts [format "%-34s %d" $kind $count]
}
puts [format "%-34s %d" "standard cells" $cells]
puts [format "%-34s %d" "fillers and taps, left out" $left_out]

# SLVT SHARE
set share [expr {100.0 * $slvt / $cells}]
set ok [expr {$share <= $slvt_share_bound}]
puts [format "%-6s SLVT share at most %.0f%%: %d of %d standard cells, %.1f%%" [expr {$ok ? "PASS" : "MISS"}] \
  $slvt_share_bound $slvt $cells $share]
if {!$ok} {
  error "SLVT share over its bound"
}
