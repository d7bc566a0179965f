source flow/eco_cones.tcl
package require json

# MAPPED CELLS AND SPARE SETTINGS
set cells_path $::env(SPARE_MAP_CELLS)
set handle [open $cells_path]
set mapping [json::json2dict [read $handle]]
close $handle
foreach key {cells roots} {
  if {![dict exists $mapping $key]} {
    error "$cells_path has no $key"
  }
}

set spares_path $::env(SPARE_MAP_SPARES)
set handle [open $spares_path]
set spares_description [json::json2dict [read $handle]]
close $handle
if {![dict exists $spares_description reach_um]} {
  error "$spares_path gives no reach_um"
}
set reach_um [dict get $spares_description reach_um]
if {![string is double -strict $reach_um]} {
  error "$spares_path gives a reach_um of $reach_um"
}

read_db $::env(SPARE_MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc bterm_centre {bterm} {
  global dbu
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean_point {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Bus bits of ports keep plain brackets, and other nets escape theirs
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [eco_db_name $name]]
  }
  return $net
}

# SPARES
set spares {}
set cluster_total [dict create]
set cluster_used [dict create]
set cluster_busy [dict create]
set tie_count 0
set busy_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_tie_(aon|seam)_c\d+_\d+$} $name]} {
    incr tie_count
    continue
  }
  if {![regexp {^spare_(aon|seam)_c(\d+)_\d+$} $name -> domain cluster]} continue
  set cluster ${domain}_c$cluster
  dict incr cluster_total $cluster
  dict incr cluster_used $cluster 0
  dict incr cluster_busy $cluster 0

  # A spare whose output already drives a load was taken by an earlier patch
  set busy 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set busy 1
    }
  }
  if {$busy} {
    incr busy_count
    dict incr cluster_busy $cluster
    continue
  }
  lappend spares [list $name [[$inst getMaster] getName] $domain $cluster {*}[inst_centre $inst]]
}
if {[dict size $cluster_total] == 0} {
  error "no spare cell in [$block getName] (names spare_<domain>_c<NN>_<index>)"
}
puts [format "Spares: %d in %d clusters, %d of them free, %d already used, %d tie cells" \
  [expr {[llength $spares] + $busy_count}] [dict size $cluster_total] [llength $spares] $busy_count $tie_count]

# ROOT LOCATIONS
# A register root stands at its register, and a net root at the centre of its loads. A root that the database does
# not hold yet, such as a register that the patch adds, is unknown, and its cells are taken to the centre of the
# leaves of its cone (registers, nets and ports of the database) instead.
set missing {}
set root_place [dict create]
set leaf_place [dict create]
dict for {root info} [dict get $mapping roots] {
  set type [dict get $info type]
  if {$type eq "register"} {
    set inst [$block findInst [eco_db_name [dict get $info instance]]]
    if {$inst ne "NULL" && [$inst findITerm [dict get $info pin]] ne "NULL"} {
      dict set root_place $root [inst_centre $inst]
    } elseif {![dict get $info new]} {
      lappend missing "register pin $root"
    }
  } elseif {$type eq "net"} {
    set net [find_net [dict get $info net]]
    if {$net eq "NULL"} {
      lappend missing "net [dict get $info net]"
    } else {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [inst_centre [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [bterm_centre $bterm]
      }
      if {[llength $loads] > 0} {
        dict set root_place $root [mean_point $loads]
      }
    }
  } elseif {$type eq "port"} {
    set bterm [$block findBTerm [dict get $info port]]
    if {$bterm eq "NULL"} {
      lappend missing "port [dict get $info port]"
    } else {
      dict set root_place $root [bterm_centre $bterm]
    }
  } else {
    error "root $root of unknown type $type"
  }

  set points {}
  foreach leaf [dict get $info leaves] {
    set value [string range $leaf 2 end]
    switch -- [string range $leaf 0 1] {
      S: {
        set inst [$block findInst [eco_db_name [string range $value 0 [expr {[string last : $value] - 1}]]]]
        if {$inst eq "NULL"} {
          lappend missing "register $value"
          continue
        }
        lappend points [inst_centre $inst]
      }
      W: -
      O: {
        set net [find_net $value]
        if {$net eq "NULL"} {
          lappend missing "net $value"
          continue
        }
        set driver [eco_driver_index $net]
        if {$driver >= 0} {
          lappend points [inst_centre [[lindex [$net getITerms] $driver] getInst]]
        } elseif {[llength [$net getBTerms]] > 0} {
          lappend points [bterm_centre [lindex [$net getBTerms] 0]]
        }
      }
      P: {
        set bterm [$block findBTerm $value]
        if {$bterm eq "NULL"} {
          lappend missing "port $value"
          continue
        }
        lappend points [bterm_centre $bterm]
      }
      default {
        error "unread leaf $leaf of $root"
      }
    }
  }
  if {[llength $points] > 0} {
    dict set leaf_place $root [mean_point $points]
  }
}
if {[llength $missing] > 0} {
  error "names of the cones that are not in the database: [join [lsort -unique $missing] {, }]"
}
puts "Roots: [dict size [dict get $mapping roots]], [dict size $root_place] of them found in the database"

# CELL LOCATIONS
set cells [dict get $mapping cells]
set cell_place {}
set at_leaves 0
foreach cell $cells {
  set points {}
  foreach root [dict get $cell roots] {
    if {[dict exists $root_place $root]} {
      lappend points [dict get $root_place $root]
    }
  }
  if {[llength $points] == 0} {
    foreach root [dict get $cell roots] {
      if {[dict exists $leaf_place $root]} {
        lappend points [dict get $leaf_place $root]
      }
    }
    incr at_leaves
  }
  if {[llength $points] == 0} {
    error "no location for [dict get $cell name]: none of its roots or their leaves is in the database"
  }
  lappend cell_place [mean_point $points]
}
puts "Mapped cells: [llength $cells], [expr {[llength $cells] - $at_leaves}] placed at their roots,\
  $at_leaves at the leaves of their cones"

# NEAREST FREE SPARES
# Every pair of a cell and a free spare of its kind and domain, nearest first, so that each spare goes to the
# nearest cell that still waits for one.
set pairs {}
set index 0
foreach cell $cells place $cell_place {
  lassign $place x y
  foreach spare $spares {
    lassign $spare spare_name kind domain cluster sx sy
    if {$kind ne [dict get $cell kind] || $domain ne [dict get $cell domain]} continue
    lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $index $spare_name $cluster]
  }
  incr index
}
set assigned [dict create]
set taken [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance index spare_name cluster
  if {[dict exists $assigned $index] || [dict exists $taken $spare_name]} continue
  dict set assigned $index [list $spare_name $distance $cluster]
  dict set taken $spare_name 1
  dict incr cluster_used $cluster
}

# REPORT
# A kind runs short in reach when a cell of it got no free spare of its kind and domain within the reach, that is
# a spare farther away or none.
set report {}
lappend report [format "Reach: %.1f um (from %s)" $reach_um $spares_path]
lappend report [format "%-22s %-5s %6s %6s %9s %8s %7s %5s" Kind Domain Cells Spares Assigned Within Beyond None]
set kinds [dict create]
foreach spare $spares {
  dict incr kinds "[lindex $spare 1] [lindex $spare 2]" 0
}
foreach cell $cells {
  dict incr kinds "[dict get $cell kind] [dict get $cell domain]" 0
}
set longest {0.0 "" ""}
set short {}
foreach key [lsort [dict keys $kinds]] {
  lassign $key kind domain
  set counts [dict create cells 0 spares 0 assigned 0 within 0 beyond 0 none 0]
  foreach spare $spares {
    if {[lindex $spare 1] eq $kind && [lindex $spare 2] eq $domain} {
      dict incr counts spares
    }
  }
  set index 0
  foreach cell $cells {
    if {[dict get $cell kind] eq $kind && [dict get $cell domain] eq $domain} {
      dict incr counts cells
      if {![dict exists $assigned $index]} {
        dict incr counts none
      } else {
        lassign [dict get $assigned $index] spare_name distance
        dict incr counts assigned
        dict incr counts [expr {$distance <= $reach_um ? "within" : "beyond"}]
        if {$distance > [lindex $longest 0]} {
          set longest [list $distance [dict get $cell name] $spare_name]
        }
      }
    }
    incr index
  }
  lappend report [format "%-22s %-5s %6d %6d %9d %8d %7d %5d" $kind $domain {*}[dict values $counts]]
  if {[dict get $counts beyond] + [dict get $counts none] > 0} {
    lappend short [format "%s %s (%d beyond, %d without a spare)" $kind $domain [dict get $counts beyond] \
      [dict get $counts none]]
  }
}
set total_assigned [dict size $assigned]
lappend report "Assigned: $total_assigned of [llength $cells] mapped cells"
lappend report [format "Longest assigned distance: %.2f um (%s to %s)" {*}$longest]
lappend report "Kinds short in reach: [expr {[llength $short] > 0 ? [join $short {; }] : {none}}]"
lappend report "Spares per cluster (taken by this patch, already used, all):"
foreach cluster [lsort -dictionary [dict keys $cluster_total]] {
  lappend report [format "  %-10s %3d %3d %3d" $cluster [dict get $cluster_used $cluster] \
    [dict get $cluster_busy $cluster] [dict get $cluster_total $cluster]]
}
lappend report "Assignments (cell, kind, spare, distance in um):"
set index 0
foreach cell $cells {
  if {[dict exists $assigned $index]} {
    lassign [dict get $assigned $index] spare_name distance
    lappend report [format "  %s %s %s %.2f" [dict get $cell name] [dict get $cell kind] $spare_name $distance]
  } else {
    lappend report [format "  %s %s none" [dict get $cell name] [dict get $cell kind]]
  }
  incr index
}
puts [join $report \n]
if {[info exists ::env(SPARE_MAP_OUT)]} {
  set handle [open $::env(SPARE_MAP_OUT) w]
  puts $handle [join $report \n]
  close $handle
}
