# The database keeps the synthesized names with their brackets escaped
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# New combinational cells take a prefix, since the synthesized numbering of a changed unit starts afresh
proc eco_cell_name {name} {
  set dot [string last . $name]
  return "[string range $name 0 $dot]eco1_[string range $name [expr {$dot + 1}] end]"
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# A plan reference: N:net of the new netlist, W:named net of both netlists, O:net of the old netlist,
# S:register:pin, P:input port, C:0 or C:1
proc eco_net {reference} {
  set block [ord::get_db_block]
  set value [string range $reference 2 end]
  switch -- [string index $reference 0] {
    N {
      return [eco_new_net eco1_[eco_db_name $value]]
    }
    W -
    O {
      # Bus bits of ports keep plain brackets, and other nets escape theirs
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [$block findNet [eco_db_name $value]]
      }
      if {$net eq "NULL"} {
        error "net $value of the cones is not in the database"
      }
      if {[llength [$net getBTerms]] > 0 && [eco_driver_index $net] < 0} {
        return [eco_past_buffers $net]
      }
      return $net
    }
    S {
      set colon [string last : $value]
      set inst_name [eco_db_name [string range $value 0 [expr {$colon - 1}]]]
      set pin [string range $value [expr {$colon + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "leaf $inst_name/$pin is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [eco_new_net eco1_${inst_name}_$pin]
      }
      return [$iterm getNet]
    }
    P {
      set bterm [$block findBTerm [eco_db_name $value]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "input port $value is not in the database"
      }
      return [eco_past_buffers [$bterm getNet]]
    }
    C {
      return [eco_tie_net $value]
    }
  }
  error "unread cone reference $reference"
}

# An input port's net is followed through the buffers that the flow put behind it, so that new loads hang where
# the port's other loads do.
proc eco_past_buffers {net} {
  while 1 {
    set loads [lsearch -all -inline -not [$net getITerms] [lindex [$net getITerms] [eco_driver_index $net]]]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} break
    set net $output
  }
  return $net
}

proc eco_driver_index {net} {
  set index 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $index
    }
    incr index
  }
  return -1
}

proc eco_tie_net {value} {
  set block [ord::get_db_block]
  set name [expr {$value ? "eco1_tie_high" : "eco1_tie_low"}]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect [eco_new_net ${name}_net]
  }
  return [[$inst findITerm [expr {$value ? "H" : "L"}]] getNet]
}

# Centre of the placed cells that share a signal net with inst, or "" if there are none yet
proc eco_centre {inst} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
      lassign [$neighbour getLocation] x y
      incr sx $x
      incr sy $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [[$bterm getBBox] ll] x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Cells whose every output drives nothing are removed, and so, in turn, are the cells that fed only them.
# Registers, latches, clock gates, macros and ports end the sweep.
proc eco_net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_sweep {insts} {
  set ::eco_swept_nets {}
  set removed {}
  while {[llength $insts] > 0} {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    if {[lsearch -exact $removed [$inst getName]] >= 0} continue
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fake)} [$master getName]] || [$master getType] ne "CORE"} continue
    set busy 0
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        if {[eco_net_loads $net] > 0} {
          set busy 1
        }
        lappend outputs $net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    if {$busy} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    foreach net [lsort -unique $inputs] {
      if {[eco_net_loads $net] > 0} {
        lappend ::eco_swept_nets [$net getName]
        continue
      }
      set driver [eco_net_driver $net]
      if {$driver eq ""} {
        odb::dbNet_destroy $net
      } else {
        lappend insts $driver
      }
    }
  }
  return $removed
}
