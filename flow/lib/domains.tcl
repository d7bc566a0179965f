# Membership and supplies of the switched domain and the isolation slice. Groups are found by name, so the
# same procedures serve after every step that adds cells.

proc group_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc inside_region {inst region} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach boundary [$region getBoundaries] {
    if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
      return 1
    }
  }
  return 0
}

# Instances on the other pins of one net, and whether a block port of the given direction is on it
proc net_neighbours {net self} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $self} {
      lappend found [list $inst [$iterm isOutputSignal]]
    }
  }
  return $found
}

proc net_has_port {net direction} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $direction} {
      return 1
    }
  }
  return 0
}

# A cell that synthesis made goes by its unit prefix. A cell that the flow added follows the cell or east input that
# drives it, or its loads when they all sit in the seam, so that repeaters never straddle the boundary. Loads that
# are still waiting for a domain are left out, since the tree builder's dummy loads hang on the seam's leaves. A buffer between
# a clamp and an output port stays in the slice, on the always-on supply.
proc domain_of_added_cell {inst seam_group slice_group {pending {}}} {
  set driver_group ""
  set load_groups {}
  set east_input 0
  set output_port 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      foreach neighbour [net_neighbours $net $inst] {
        lassign $neighbour other is_driver
        if {$is_driver} {
          set driver_group [group_of $other]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [string match d2d_* [$bterm getName]]} {
          set east_input 1
        }
      }
    } else {
      foreach neighbour [net_neighbours $net $inst] {
        set load [lindex $neighbour 0]
        if {![dict exists $pending [$load getName]]} {
          lappend load_groups [group_of $load]
        }
      }
      set output_port [expr {$output_port || [net_has_port $net OUTPUT]}]
    }
  }
  if {$output_port && $driver_group eq $slice_group} {
    return $slice_group
  }
  if {$driver_group eq $seam_group || $east_input} {
    return $seam_group
  }
  if {[llength $load_groups] > 0 && [lsort -unique $load_groups] eq [list $seam_group]} {
    return $seam_group
  }
  return ""
}

# Names of every instance, to tell afterwards which cells a step added
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc added_instances {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Synthesized cells go by name, taps and endcaps by place, and cells that a step added by their nets. Every
# other cell stays in the always-on domain, which has no group.
proc assign_domains {{added {}}} {
  global seam_prefix clamp_pattern
  set block [ord::get_db_block]
  set seam [$block findGroup seam]
  set slice [$block findGroup slice]
  set seam_region [$seam getRegion]
  set counts [dict create seam 0 slice 0]

  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set name [$inst getName]
    if {[string match $seam_prefix* $name]} {
      $seam addInst $inst
      dict incr counts seam
    } elseif {[string match $clamp_pattern $name]} {
      $slice addInst $inst
      dict incr counts slice
    } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      if {[inside_region $inst $seam_region]} {
        $seam addInst $inst
        dict incr counts seam
      }
    }
  }

  # Repeat, since a chain of added buffers takes its domain one cell at a time
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    set pending [dict create]
    foreach inst $added {
      if {[$inst getGroup] eq "NULL"} {
        dict set pending [$inst getName] 1
      }
    }
    foreach inst $added {
      if {[$inst getGroup] ne "NULL"} continue
      set target [domain_of_added_cell $inst seam slice $pending]
      if {$target eq ""} {
        lappend remaining $inst
        continue
      }
      [$block findGroup $target] addInst $inst
      dict incr counts $target
      set changed 1
    }
    set added $remaining
  }
  return $counts
}

# Standard cells, taps and macros of the seam group are moved to VDD_SEAM after every global connect,
# because add_global_connection -region leaves them on the first rule's net without a warning.
proc connect_supplies {} {
  global seam_supply
  set block [ord::get_db_block]
  global_connect
  set vdd_seam [$block findNet $seam_supply]
  set moved 0
  foreach inst [[$block findGroup seam] getInsts] {
    # Don't-touch cells (the spares) keep the supply that they were given when placed, and may not be reconnected.
    if {[$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm connect $vdd_seam
        incr moved
      }
    }
  }
  return $moved
}

# Every supply pin of every instance is on the supply of its domain: VDD_SEAM in the seam group, VDD elsewhere,
# and VSS for ground. A pin left on no net stops the flow, since no later step would report it.
proc check_supplies {} {
  global seam_supply
  set faults {}
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set want_power [expr {[group_of $inst] eq "seam" ? $seam_supply : "VDD"}]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr checked
      set want [expr {$type eq "POWER" ? $want_power : "VSS"}]
      set net [$iterm getNet]
      set have [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$have ne $want} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $have, not $want"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins unconnected or on the wrong net:\n[join [lrange $faults 0 19] \n]"
  }
  puts "Supply pins checked: $checked"
}

# Cells without signal pins (fill and decap) join the group of the region that they lie in.
proc assign_domains_by_place {added} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst $added {
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region ne "NULL" && [inside_region $inst $region]} {
        $group addInst $inst
        dict incr counts [$group getName]
        break
      }
    }
  }
  return $counts
}

# Added cells by master and group, to tell where repair spent its buffers
proc report_added_cells {added} {
  set counts [dict create]
  foreach inst $added {
    set group [group_of $inst]
    dict incr counts "[[$inst getMaster] getName] [expr {$group eq "" ? "always-on" : $group}]"
  }
  dict for {key count} $counts {
    puts "Added: $key $count"
  }
}

# The filler placer fills each row's gaps without regard to regions, so some fill cells straddle a region's west
# or east edge and then belong to neither side (DPL-0008). Each such cell is replaced by one-site fillers of its
# threshold flavour, which the region edges, all on the site grid, divide cleanly. Returns the number replaced.
proc split_region_edge_fill {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set edges {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend edges [list [$box xMin] [$box yMin] [$box yMax]] [list [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set replaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)\w*_ASAP7_75t_(\w+)$} [$master getName] -> kind tag]} continue
    set box [$inst getBBox]
    set straddles 0
    foreach edge $edges {
      lassign $edge x y0 y1
      if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set straddles 1
      }
    }
    if {!$straddles} continue
    set one [$db findMaster FILLERxp5_ASAP7_75t_$tag]
    if {$one eq "NULL"} {
      error "no one-site filler of flavour $tag"
    }
    set step [$one getWidth]
    if {[$master getWidth] % $step != 0} {
      error "[$inst getName] is not a whole number of sites wide"
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set count [expr {[$master getWidth] / $step}]
    odb::dbInst_destroy $inst
    for {set i 0} {$i < $count} {incr i} {
      set piece [odb::dbInst_create $block $one ${name}_site$i]
      $piece setOrient $orient
      $piece setLocation [expr {$x0 + $i * $step}] $y0
      $piece setPlacementStatus PLACED
    }
    incr replaced
  }
  return $replaced
}
