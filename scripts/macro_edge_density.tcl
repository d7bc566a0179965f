# Cell density in front of each macro's pin edge, against the density of the whole core, for the diagnosis of
# slow detailed routing. The kit's SRAMs have every pin on their west edge (M4), so the strip west of each macro,
# from its halo out to EDGE_UM, takes the hold buffers of its inputs and the logic of its outputs.
#
#   EDGE_DB   the database (required)
#   EDGE_UM   width of the strip west of each macro in um (default 10)
# Prints one line a macro: strip area, cell area in it, density, and the hold buffers among those cells; then the
# same for the whole core. Cells count by the part of their area that lies in the strip. This is a figure for a
# diagnosis and has no bound.
set strip_um [expr {[info exists ::env(EDGE_UM)] ? $::env(EDGE_UM) : 10.0}]
if {![info exists ::env(EDGE_DB)] || ![file exists $::env(EDGE_DB)]} {
  error "EDGE_DB is not set or names no file"
}
read_db $::env(EDGE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(EDGE_DB) holds no design"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Standard cells that hold area: fillers and taps left out
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  lappend cells [list [$inst getBBox] [string match hold* [$inst getName]]]
}

proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
  set dy [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set total 0.0
foreach cell $cells {
  set total [expr {$total + [overlap [lindex $cell 0] $core_x0 $core_y0 $core_x1 $core_y1]}]
}
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
if {[llength $macros] == 0} {
  error "the database holds no macro"
}
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
puts [format "%-58s %9s %9s %7s %6s" macro strip_um2 cells_um2 density hold]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  # The strip starts at the macro's 2 um halo and runs EDGE_UM away from the pin edge, over the macro's height:
  # west of a macro in R0 or MX, east of one mirrored in y (MY, R180).
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set x1 [expr {[um [$box xMin]] - 2.0}]
    set x0 [expr {max($core_x0, $x1 - $strip_um)}]
  } elseif {$orient in {MY R180}} {
    set x0 [expr {[um [$box xMax]] + 2.0}]
    set x1 [expr {min($core_x1, $x0 + $strip_um)}]
  } else {
    error "[$inst getName] has orientation $orient, whose pin edge is not west or east"
  }
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  set hold 0
  foreach cell $cells {
    set part [overlap [lindex $cell 0] $x0 $y0 $x1 $y1]
    if {$part > 0} {
      set used [expr {$used + $part}]
      incr hold [lindex $cell 1]
    }
  }
  puts [format "%-58s %9.1f %9.1f %6.1f%% %6d" "[$inst getName] [$inst getOrient]" $area $used [expr {100.0 * $used / $area}] $hold]
}
set all_hold 0
foreach cell $cells {
  incr all_hold [lindex $cell 1]
}
puts [format "%-58s %9.1f %9.1f %6.1f%% %6d" "core less macros" $free $total [expr {100.0 * $total / $free}] $all_hold]
