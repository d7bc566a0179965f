package require json
source flow/payette_cwd/setup.tcl

if {![info exists ::env(SPARES_DB)] || ![file exists $::env(SPARES_DB)]} {
  error "SPARES_DB is not set or names no file"
}
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(SPARES_DB) holds no design"
}
set handle [open flow/payette_cwd/spares.json]
set plan [json::json2dict [read $handle]]
close $handle
set reach_bound [dict get $plan reach_um]
set bin_um [dict get $plan bin_um]
set bin_max [dict get $plan bin_max_pct]
set mouth_um [dict get $plan mouth_um]
set tie_master [dict get $plan tie_cell]
set supply {aon VDD seam VDD_SEAM}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}] [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2}]]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set misses 0
proc result {ok text} {
  global misses
  puts [format "%-6s %s" [expr {$ok ? "PASS" : "MISS"}] $text]
  if {!$ok} {
    incr misses
  }
}

proc power_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return ""
}

# REGIONS
set seam_box [box_um [lindex [[[$block findGroup seam] getRegion] getBoundaries] 0]]
set slice_box [box_um [lindex [[[$block findGroup slice] getRegion] getBoundaries] 0]]

# The open ends of the gap between the stacked SRAMs of each seam column
set seam_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [inside [centre $inst] $seam_box]} {
    lappend seam_macros [box_um [$inst getBBox]]
  }
}
set mouths {}
foreach lower $seam_macros {
  foreach upper $seam_macros {
    lassign $lower lx0 ly0 lx1 ly1
    lassign $upper ux0 uy0 ux1 uy1
    if {abs($lx0 - $ux0) > 0.01 || $uy0 <= $ly1} continue
    set between 0
    foreach other $seam_macros {
      if {abs([lindex $other 0] - $lx0) < 0.01 && [lindex $other 1] >= $ly1 && [lindex $other 3] <= $uy0} {
        set between 1
      }
    }
    if {$between} continue
    lappend mouths [list [expr {$lx0 - $mouth_um}] [expr {$ly1 - $mouth_um}] $lx0 [expr {$uy0 + $mouth_um}]]
    lappend mouths [list $lx1 [expr {$ly1 - $mouth_um}] [expr {$lx1 + $mouth_um}] [expr {$uy0 + $mouth_um}]]
  }
}
if {[llength $mouths] == 0} {
  error "no gap between stacked seam SRAMs found"
}

# SPARES AND TIES
set spares {}
set ties [dict create]
set design_cells 0
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^spare_tie_(aon|seam)_(c\d+)_\d+$} $name -> domain cluster]} {
    dict set ties $name [list $domain $cluster]
    continue
  }
  if {[regexp {^spare_(aon|seam)_(c\d+)_\d+$} $name -> domain cluster]} {
    lappend spares [list $inst $domain $cluster]
    continue
  }
  if {[string match spare* $name]} {
    lappend unnamed $name
    continue
  }
  if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr design_cells
  }
}
if {[llength $spares] == 0} {
  error "$::env(SPARES_DB) holds no spare cell"
}
result [expr {[llength $unnamed] == 0}] "every spare named by domain and cluster ([llength $unnamed] others: [lrange $unnamed 0 4])"

# COUNTS
set counts [dict create]
set clusters [dict create]
foreach entry $spares {
  lassign $entry inst domain cluster
  set kind [[$inst getMaster] getName]
  dict incr counts $domain,$kind
  set kinds [expr {[dict exists $clusters $domain,$cluster] ? [dict get $clusters $domain,$cluster] : {}}]
  dict incr kinds $kind
  dict set clusters $domain,$cluster $kinds
}
puts [format "%-24s %8s %8s" kind always-on seam]
foreach kind [lsort -unique [concat [dict keys [dict get $plan kinds aon]] [dict keys [dict get $plan kinds seam]]]] {
  puts [format "%-24s %8d %8d" $kind [expr {[dict exists $counts aon,$kind] ? [dict get $counts aon,$kind] : 0}] \
    [expr {[dict exists $counts seam,$kind] ? [dict get $counts seam,$kind] : 0}]]
}
puts [format "%-24s %8d %8d" "tie cells" [llength [lsearch -all -inline -index 0 [dict values $ties] aon]] \
  [llength [lsearch -all -inline -index 0 [dict values $ties] seam]]]
puts [format "Spare cells: %d, %.2f%% of the %d design cells (spares, their ties, taps and fill apart); tie cells: %d" \
  [llength $spares] [expr {100.0 * [llength $spares] / $design_cells}] $design_cells [dict size $ties]]

# Every cluster holds every kind of its domain in the planned number
set short {}
set incomplete [dict create]
dict for {key kinds} $clusters {
  lassign [split $key ,] domain cluster
  dict for {kind want} [dict get $plan kinds $domain] {
    set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$have != $want} {
      lappend short "$domain $cluster $kind $have of $want"
      dict set incomplete $key 1
    }
  }
}
result [expr {[llength $short] == 0}] "every cluster holds every kind of its domain ([llength $short] short: [lrange $short 0 4])"

# DOMAINS
set outside {}
set wrong_supply {}
foreach entry [concat $spares [lmap {name value} $ties {list [$block findInst $name] {*}$value}]] {
  lassign $entry inst domain cluster
  set point [centre $inst]
  set in_seam [inside $point $seam_box]
  set in_slice [inside $point $slice_box]
  set grouped [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "seam"}]
  if {($domain eq "seam") != $in_seam || $in_slice || ($domain eq "seam") != $grouped} {
    lappend outside [format "%s at (%.2f, %.2f)" [$inst getName] {*}$point]
  }
  if {[power_net $inst] ne [dict get $supply $domain]} {
    lappend wrong_supply "[$inst getName] on [power_net $inst]"
  }
}
# Later repair and resizing steps leave don't-touch cells alone, and FIRM cells keep their places.
set loose {}
foreach entry [concat $spares [lmap {name value} $ties {list [$block findInst $name] {*}$value}]] {
  set inst [lindex $entry 0]
  if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
}
result [expr {[llength $loose] == 0}] "every spare and tie cell FIRM and don't-touch ([llength $loose]: [lrange $loose 0 4])"
result [expr {[llength $outside] == 0}] "no spare or tie cell in the other domain's region or the slice ([llength $outside]: [lrange $outside 0 4])"
result [expr {[llength $wrong_supply] == 0}] "every spare and tie cell on its domain's supply ([llength $wrong_supply]: [lrange $wrong_supply 0 4])"

set in_mouth {}
foreach entry $spares {
  set inst [lindex $entry 0]
  foreach mouth $mouths {
    if {[inside [centre $inst] $mouth]} {
      lappend in_mouth [$inst getName]
    }
  }
}
result [expr {[llength $in_mouth] == 0}] "no spare at a mouth of the seam SRAM gap ([llength $in_mouth]: [lrange $in_mouth 0 4])"

# TIE-OFF
# Every input of a spare, clock, scan enable and scan data of the flops too, is on a net that a tie cell of the
# spare's own domain drives and that nothing but spare inputs loads; every output is open.
set untied {}
set driven {}
foreach entry $spares {
  lassign $entry inst domain cluster
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driven "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      continue
    }
    set ok 0
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set drivers {}
      set foreign 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[$other isOutputSignal]} {
          lappend drivers $other_inst
        } elseif {![regexp {^spare_(aon|seam)_c\d+_\d+$} [$other_inst getName]]} {
          set foreign 1
        }
      }
      if {[llength $drivers] == 1 && !$foreign} {
        set tie [lindex $drivers 0]
        set ok [expr {[[$tie getMaster] getName] eq $tie_master && [dict exists $ties [$tie getName]]
          && [lindex [dict get $ties [$tie getName]] 0] eq $domain}]
      }
    }
    if {!$ok} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $untied] == 0}] "every spare input tied to a tie cell of its own domain, off every clock and chain ([llength $untied]: [lrange $untied 0 4])"
result [expr {[llength $driven] == 0}] "every spare output open ([llength $driven]: [lrange $driven 0 4])"

# REACH
# A cell's distance to a full cluster is that to the cluster's farthest spare, the largest of four bounds over
# the rotated coordinates x + y and x - y.
set extents [dict create]
foreach entry $spares {
  lassign $entry inst domain cluster
  if {[dict exists $incomplete $domain,$cluster]} continue
  lassign [centre $inst] x y
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  if {![dict exists $extents $domain $cluster]} {
    dict set extents $domain $cluster [list $u $u $v $v]
  }
  lassign [dict get $extents $domain $cluster] u0 u1 v0 v1
  dict set extents $domain $cluster [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] \
    [expr {max($v1, $v)}]]
}
foreach domain {aon seam} {
  set full [expr {[dict exists $extents $domain] ? [dict get $extents $domain] : {}}]
  set worst 0.0
  set worst_cell ""
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare* [$inst getName]]} continue
    set group [$inst getGroup]
    set cell_domain [expr {$group ne "NULL" && [$group getName] eq "seam" ? "seam" : "aon"}]
    if {$cell_domain ne $domain} continue
    incr cells
    lassign [centre $inst] x y
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    set nearest 1e9
    dict for {cluster extent} $full {
      lassign $extent u0 u1 v0 v1
      set nearest [expr {min($nearest, max($u - $u0, $u1 - $u, $v - $v0, $v1 - $v))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  result [expr {$worst <= $reach_bound && $cells > 0 && [dict size $full] > 0}] [format \
    "reach of the %s domain within %.0f um: %.1f um from %s to its nearest full cluster (%d cells, %d full clusters)" \
    $domain $reach_bound $worst $worst_cell $cells [dict size $full]]
}

# BIN DENSITY
# Cell area over the part of each 10 um bin that no macro covers, fill left out, by the cell's centre
set core [box_um [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1
set used [dict create]
set free [dict create]
set bins_x [expr {int(ceil(($cx1 - $cx0) / $bin_um))}]
set bins_y [expr {int(ceil(($cy1 - $cy0) / $bin_um))}]
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    set x0 [expr {$cx0 + $i * $bin_um}]
    set y0 [expr {$cy0 + $j * $bin_um}]
    dict set free $i,$j [expr {(min($x0 + $bin_um, $cx1) - $x0) * (min($y0 + $bin_um, $cy1) - $y0)}]
    dict set used $i,$j 0.0
  }
}
set spare_bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$master isBlock]} {
    dict for {key room} $free {
      lassign [split $key ,] i j
      set bx0 [expr {$cx0 + $i * $bin_um}]
      set by0 [expr {$cy0 + $j * $bin_um}]
      set dx [expr {min($bx0 + $bin_um, $x1) - max($bx0, $x0)}]
      set dy [expr {min($by0 + $bin_um, $y1) - max($by0, $y0)}]
      if {$dx > 0 && $dy > 0} {
        dict set free $key [expr {$room - $dx * $dy}]
      }
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set i [expr {min($bins_x - 1, max(0, int((($x0 + $x1) / 2 - $cx0) / $bin_um)))}]
  set j [expr {min($bins_y - 1, max(0, int((($y0 + $y1) / 2 - $cy0) / $bin_um)))}]
  dict set used $i,$j [expr {[dict get $used $i,$j] + ($x1 - $x0) * ($y1 - $y0)}]
  if {[string match spare* [$inst getName]]} {
    dict set spare_bins $i,$j 1
  }
}
set worst 0.0
set worst_bin ""
dict for {key room} $free {
  if {![dict exists $spare_bins $key]} continue
  set density [expr {100.0 * [dict get $used $key] / $room}]
  if {$density > $worst} {
    set worst $density
    set worst_bin $key
  }
}
lassign [split $worst_bin ,] i j
result [expr {$worst <= $bin_max}] [format "densest 10 um bin holding spares at most %.0f%%: %.1f%% at (%.0f, %.0f) um" \
  $bin_max $worst [expr {$cx0 + $i * $bin_um}] [expr {$cy0 + $j * $bin_um}]]

# INVENTORY
# For chip integration: every spare and tie cell with its kind, domain, cluster and lower-left corner
if {[info exists ::env(SPARES_INVENTORY)]} {
  set handle [open $::env(SPARES_INVENTORY) w]
  puts $handle "# Spare cells of payette_cwd, written by scripts/check_spares.tcl from $::env(SPARES_DB)"
  puts $handle "name,kind,role,domain,cluster,x_um,y_um,orientation"
  set rows {}
  foreach entry [concat [lmap entry $spares {list {*}$entry spare}] \
      [lmap {name value} $ties {list [$block findInst $name] {*}$value tie}]] {
    lassign $entry inst domain cluster role
    lassign [$inst getLocation] x y
    lappend rows [format "%s,%s,%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $role $domain \
      $cluster [um $x] [um $y] [$inst getOrient]]
  }
  puts $handle [join [lsort $rows] \n]
  close $handle
  puts "Inventory of [llength $rows] cells written to $::env(SPARES_INVENTORY)"
}

if {$misses > 0} {
  error "$misses spare checks missed"
}
