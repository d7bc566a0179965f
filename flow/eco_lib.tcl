# Cells that an ECO added or resized are legalized with every other cell held in place. Where there is no room
# beside them, the rest of the block may move as little as the placer needs, and the moved cells are counted,
# since their nets are routed again too.
proc legalize_in_place {changed} {
  set block [ord::get_db_block]
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  set held {}
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "Cells to legalize beside [llength $held] held cells: [dict size $changed_names]"
  if {[catch {detailed_placement} message]} {
    puts "Legalization with every other cell held failed ($message), so the held cells are released"
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    set held {}
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && ![dict exists $changed_names $name]
        && [dict get $locations $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}

# The detailed router drops the patches (min-area rectangles) of nets that it leaves alone in an incremental run.
# Each patch that a kept net had before the run, and whose wire is otherwise unchanged, is written back, unless the
# router patched the same piece of metal itself (flow/route_patches.py lists only the others).
proc restore_patches {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set handle [open $file]
  set restored 0
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    # split keeps the backslashes of escaped brackets, which a list reading of the line would drop
    lassign [split $line " "] name layer_name x y x1 y1 x2 y2
    set net [$block findNet $name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
      error "cannot restore patch of net $name on $layer_name"
    }
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect $x1 $y1 $x2 $y2
    $encoder end
    incr restored
  }
  close $handle
  return $restored
}

# Instances within margin_um of a marker that the detailed router left, and the signal nets that the marker names.
# The report has a srcs line and a bbox line for each marker; a marker that cannot be read stops the stage.
proc route_marker_objects {report margin_um} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set boxes {}
  set nets [dict create]
  set count [regexp -all -line {^\s*bbox\s*=} $text]
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline -line \
    {^\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $margin_um}] [expr {$y0 - $margin_um}] \
      [expr {$x1 + $margin_um}] [expr {$y1 + $margin_um}]] {ord::microns_to_dbu $value}]
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "no net [string range $source 4 end] in the database, from $report"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[llength $boxes] != $count} {
    error "$report has $count markers, of which [llength $boxes] could be read"
  }
  set insts {}
  if {[llength $boxes] > 0} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
      set box [$inst getBBox]
      foreach marker $boxes {
        lassign $marker x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend insts $inst
          break
        }
      }
    }
  }
  return [list $insts [dict values $nets]]
}
