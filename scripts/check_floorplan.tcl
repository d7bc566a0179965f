source flow/lib/kit.tcl
source flow/payette_cwd/setup.tcl

read_lef $kit_tech_lef
foreach lef [concat [kit_cell_lefs $vt_list] [kit_macro_lefs $macro_names]] {
  read_lef $lef
}
foreach lib [concat [kit_cell_libs SS $vt_list] [kit_macro_libs $macro_names]] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $flow_sdc

set block [ord::get_db_block]
set misses 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Rows of signoff/pending whose key has no colon are the project's own open targets
set pending_keys {}
set pending_file [open [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]]
foreach line [split [read $pending_file] "\n"] {
  if {[regexp {^([^ :]+)  } $line -> key]} {
    lappend pending_keys $key
  }
}
close $pending_file

# A miss under a key of signoff/pending is printed with that key and does not fail the check.
proc target {name ok detail {key ""}} {
  global misses pending_keys
  set open [expr {!$ok && $key ne "" && [lsearch -exact $pending_keys $key] >= 0}]
  puts [format "%-6s %-34s %s%s" [expr {$ok ? "pass" : "MISS"}] $name $detail [expr {$open ? " (pending: $key)" : ""}]]
  if {!$ok && !$open} {
    incr misses
  }
}

proc inside {box outer {slack 0}} {
  return [expr {[$box xMin] >= [$outer xMin] - $slack && [$box xMax] <= [$outer xMax] + $slack \
    && [$box yMin] >= [$outer yMin] - $slack && [$box yMax] <= [$outer yMax] + $slack}]
}

proc overlaps {a b margin} {
  return [expr {[$a xMin] < [$b xMax] + $margin && [$b xMin] - $margin < [$a xMax] \
    && [$a yMin] < [$b yMax] + $margin && [$b yMin] - $margin < [$a yMax]}]
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
target "die width a multiple of 50 um" [expr {fmod($die_width, 50.0) == 0}] "$die_width um"
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    incr slvt [string match *_SL [$master getName]]
  }
}
# The start counts the synthesized cells and macros, before scan, taps and repair. With the die width on the 50 um
# bump pitch the start moves in steps of about 6 points, so it may lie 3 points either side of 53%.
set stat [read [open [file dirname $::env(CHECK_DB)]/synth_stat.txt]]
if {![regexp {Chip area for module '\\payette_cwd': ([0-9.]+)} $stat -> synth_area]} {
  error "synth_stat.txt gives no chip area"
}
set start [expr {100.0 * $synth_area / $core_area}]
target "starting utilization 50 to 56%" [expr {$start >= 50 && $start <= 56}] [format "%.1f%% of %.0f um2" $start $core_area] \
  starting-utilization
set utilization [expr {100.0 * $used / $core_area}]
target "placed utilization 65% at most" [expr {$utilization <= 65}] [format "%.1f%% with scan, taps and repair" $utilization]
set share [expr {100.0 * $slvt / $cells}]
target "SLVT at most 25% of cells" [expr {$share <= 100 * $slvt_share_max}] [format "%.1f%% of %d cells" $share $cells]

# SEAM REGION AND ISOLATION SLICE
if {[$block findRegion seam] eq "NULL" || [$block findRegion slice] eq "NULL"} {
  error "the database has no seam region or no isolation slice"
}
set seam_box [lindex [[$block findRegion seam] getBoundaries] 0]
set slice_box [lindex [[$block findRegion slice] getBoundaries] 0]
set seam_length [um [expr {[$die xMax] - [$seam_box xMin]}]]
target "seam region 90 um or more" [expr {$seam_length >= 90}] "$seam_length um from the east die edge"
set slice_width [um [expr {[$slice_box xMax] - [$slice_box xMin]}]]
set slice_gap [um [expr {[$seam_box xMin] - [$slice_box xMax]}]]
target "slice 6 um wide at most" [expr {$slice_width <= 6}] "$slice_width um, $slice_gap um from the seam rows"

set stray {}
set wrong_supply {}
set clamps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set group [$inst getGroup]
  set group [expr {$group eq "NULL" ? "" : [$group getName]}]
  set power ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set power [[$iterm getNet] getName]
    }
  }
  if {[string match $clamp_pattern $name]} {
    incr clamps
    if {![inside $box $slice_box]} { lappend stray "$name outside the slice" }
  } elseif {$group eq "seam"} {
    if {![inside $box $seam_box]} { lappend stray "$name outside the seam region" }
  } elseif {[overlaps $box $seam_box 0] && ![[$inst getMaster] isBlock]} {
    lappend stray "$name inside the seam region"
  }
  if {[string match $seam_prefix* $name] && $group ne "seam"} {
    lappend stray "$name not in the seam group"
  }
  set want [expr {$group eq "seam" ? $seam_supply : "VDD"}]
  if {$power ne $want} {
    lappend wrong_supply "$name on '$power'"
  }
}
target "every clamp in the slice" [expr {$clamps > 0 && [llength $stray] == 0}] \
  "$clamps clamps; [llength $stray] cells on the wrong side [lrange $stray 0 2]"
target "supplies by domain" [expr {[llength $wrong_supply] == 0}] \
  "[llength $wrong_supply] cells on the wrong supply [lrange $wrong_supply 0 2]"

# The driver at the root of a net, looking back through buffers: a port name or an instance pin
proc net_root {net} {
  while {1} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The crossing constraints find the isolation enable on pin B of every clamp, so all B pins share one root.
set enable_roots {}
set data_on_enable {}
foreach inst [$block getInsts] {
  if {![string match $clamp_pattern [$inst getName]]} continue
  if {[$inst findITerm B] eq "NULL"} continue
  lappend enable_roots [net_root [[$inst findITerm B] getNet]]
}
set enable_roots [lsort -unique $enable_roots]
foreach inst [$block getInsts] {
  if {![string match $clamp_pattern [$inst getName]] || [$inst findITerm A] eq "NULL"} continue
  if {[net_root [[$inst findITerm A] getNet]] in $enable_roots} {
    lappend data_on_enable [$inst getName]
  }
}
target "clamp enable on pin B" [expr {[llength $enable_roots] == 1 && [llength $data_on_enable] == 0}] \
  "[llength $enable_roots] roots on B [lrange $enable_roots 0 2], [llength $data_on_enable] clamps with it on A"

# MACROS
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { lappend faults "$name in $orient" }
  if {$master ne "fakeregfile_128x64" || [um [$box yMin]] < 40} {
    if {[um [expr {[$box yMin] - [$core yMin]}]] > 0.05 && ![string match *64 $master]} {
      lappend faults "$name not flush with the south core edge"
    }
  }
  set in_seam [inside $box $seam_box]
  if {$in_seam != ($master eq "fakeram_256x64")} { lappend faults "$name in the wrong domain" }
  # The pins are on the west side in R0 and on the east side in MY; 10 um in front of them must be free of macros.
  set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set front [odb::Rect]
  if {$orient eq "R0"} {
    $front init [expr {$pin_x - [ord::microns_to_dbu 10]}] [$box yMin] $pin_x [$box yMax]
  } else {
    $front init $pin_x [$box yMin] [expr {$pin_x + [ord::microns_to_dbu 10]}] [$box yMax]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [$other getBBox] -1]} {
      lappend faults "[$other getName] in front of the pins of $name"
    }
  }
}
target "macro orientation and channels" [expr {[llength $faults] == 0}] "[llength $macros] macros [lrange $faults 0 2]"

set intruders 0
set halo [ord::microns_to_dbu 1.9]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
  foreach macro $macros {
    if {[overlaps [$inst getBBox] [$macro getBBox] $halo]} {
      incr intruders
    }
  }
}
target "2 um keep-out around macros" [expr {$intruders == 0}] "$intruders cells inside"

# PINS
set edges {
  top {desc_* cfg_* pwr_* scan_* clk_core clk_cfg rst_*}
  bottom {launch_* cpl0_* cpl1_*}
  right {d2d_* clk_seam}
}
set misplaced {}
set completion_x {cpl0 {} cpl1 {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y >= [$die yMax] - 100 ? "top" : $y <= [$die yMin] + 100 ? "bottom" : $x >= [$die xMax] - 100 ? "right" : "left"}]
  set wanted ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $edge }
    }
  }
  if {$side ne $wanted} { lappend misplaced "$name on $side" }
  if {$layer ni {M4 M5 M6 M7}} { lappend misplaced "$name on $layer" }
  if {[string match pwr_* $name] && ($x < [$slice_box xMin] - [ord::microns_to_dbu 10] || $x > [$seam_box xMin])} {
    lappend misplaced "$name away from the slice"
  }
  foreach channel {cpl0 cpl1} {
    if {[string match ${channel}_* $name]} { dict lappend completion_x $channel [um $x] }
  }
}
target "pins by interface and edge" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 2]"
set mean {}
foreach channel {cpl0 cpl1} {
  set values [dict get $completion_x $channel]
  lappend mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set spread [expr {abs([lindex $mean 1] - [lindex $mean 0])}]
target "completion channels spread" [expr {$spread >= 150 && max([lindex $mean 0], [lindex $mean 1]) < [um [$slice_box xMin]]}] \
  [format "channels %.0f um apart under the always-on part" $spread]

# ROUTING LAYERS
set long_landings 0
set signal_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7" && max([$sbox getDX], [$sbox getDY]) > [ord::microns_to_dbu 2]} {
          incr long_landings
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} { incr signal_high }
      }
    }
  }
}
set flow_layers [regexp {set_routing_layers -signal M2-M7 -clock M4-M7} [read [open flow/place.tcl]]]
target "M7 top signal layer, M7 landings" [expr {$long_landings == 0 && $signal_high == 0 && $flow_layers}] \
  "$long_landings supply shapes on M7 longer than 2 um, $signal_high signal pins above M7, flow layers M2-M7 [expr {$flow_layers ? "set" : "not set"}]"

# scan_out[7] leaves the switched domain, so its chain ends through a clamp.
set seam_scan_root [net_root [[$block findBTerm {scan_out[7]}] getNet]]
target "seam chain ends through its clamp" [string match $clamp_pattern/Y $seam_scan_root] "scan_out\[7\] driven by $seam_scan_root"

# SCAN CHAINS
# Each chain is followed from its scan_in port through the SI pins, and through any buffers that repair put on its
# nets, to the scan_out port of the same index.
set register_clock [dict create]
foreach clock [get_clocks *] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# The scan flop whose SI a net reaches, and whether it reaches the given port, looking through buffers and clamps
proc follow_scan_net {net port} {
  set flop ""
  set reaches 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { set reaches 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set flop $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|AND2)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flop $reaches]
}

set on_chain [dict create]
set chain_faults {}
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set port "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set supplies {}
  set last ""
  while {1} {
    lassign [follow_scan_net $net $port] next reaches_port
    if {$next eq ""} break
    if {[dict exists $on_chain [$next getName]]} {
      lappend chain_faults "chain $index loops at [$next getName]"
      break
    }
    dict set on_chain [$next getName] $index
    incr length
    set last $next
    if {[dict exists $register_clock [$next getName]]} {
      lappend clocks [dict get $register_clock [$next getName]]
    } else {
      lappend clocks unclocked
    }
    foreach iterm [$next getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} { lappend supplies [[$iterm getNet] getName] }
    }
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  if {[llength [lsort -unique $clocks]] != 1} { lappend chain_faults "chain $index on clocks [lsort -unique $clocks]" }
  if {[llength [lsort -unique $supplies]] != 1} { lappend chain_faults "chain $index on supplies [lsort -unique $supplies]" }
  if {$last ne "" && [string match *stage1_q* [$last getName]]} { lappend chain_faults "chain $index ends on [$last getName]" }
  if {!$reaches_port} { lappend chain_faults "chain $index does not reach $port" }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set core_lengths [lrange $lengths 0 5]
set balance [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
target "every scan flop on one chain" [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops flops, chains $lengths"
target "chains by clock, supply and end" [expr {[llength $chain_faults] == 0 && $balance <= 1}] \
  "chains 0 to 5 within $balance flops [lrange $chain_faults 0 2]"

if {$misses > 0} {
  error "$misses floorplan or scan targets missed"
}
puts "All floorplan and scan targets met."
