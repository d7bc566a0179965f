# The netlist is flat, so the UPF of the RTL (upf/payette_cwd.upf) names an instance u_seam that it lacks. This
# writes that file again for the loaded block. PD_SEAM lists every cell of the seam group by its flat name, and the
# isolation strategy takes the net that the clamps' enable tree starts from and lists the clamp cells. Every other
# statement is copied as it stands. Call it once the block's names are those of the netlist that goes with it.

# The database escapes brackets in a flat name, and the UPF takes the name as the netlist spells it.
proc netlist_name {inst} {
  set name [regsub -all {\\(.)} [$inst getName] {\1}]
  if {[regexp {[\s{}\\"]} $name]} {
    error "instance name $name cannot be written into the UPF"
  }
  return $name
}

# The net that a buffer tree starts from
proc buffer_root_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc write_handoff_upf {template path source} {
  global seam_prefix clamp_pattern
  set block [ord::get_db_block]

  # SEAM CELLS
  # write_verilog writes every instance, taps and fill included, so every member of the group is listed.
  set elements {}
  foreach inst [[$block findGroup seam] getInsts] {
    lappend elements [netlist_name $inst]
  }
  foreach inst [$block getInsts] {
    set name [netlist_name $inst]
    if {[string match $seam_prefix* $name] && [lsearch -exact $elements $name] < 0} {
      error "$name is named into the seam but is not in the seam group"
    }
  }
  if {[llength $elements] == 0} {
    error "the seam group holds no cell of the netlist"
  }

  # CLAMPS
  set clamps {}
  set enable_nets {}
  foreach inst [$block getInsts] {
    if {![string match $clamp_pattern [$inst getName]]} continue
    set data [$inst findITerm A]
    set enable [$inst findITerm B]
    if {$data eq "NULL" || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
      error "clamp [$inst getName] has no data pin A or no enable on pin B"
    }
    lappend clamps [list [netlist_name $inst] A]
    lappend enable_nets [[buffer_root_net [$enable getNet]] getName]
  }
  set enable_nets [lsort -unique $enable_nets]
  if {[llength $clamps] == 0 || [llength $enable_nets] != 1} {
    error "[llength $clamps] clamps with [llength $enable_nets] enable nets ($enable_nets), not one"
  }
  set enable_net [lindex $enable_nets 0]

  # TEMPLATE
  set file [open $template]
  set lines [split [read $file] \n]
  close $file
  set text "# Written by flow/handoff_upf.tcl from $template for the flat netlist of $source.\n"
  set command ""
  foreach line $lines {
    if {$command eq "" && ([string trim $line] eq "" || [string match #* [string trim $line]])} {
      append text $line \n
      continue
    }
    append command $line \n
    if {![info complete $command] || [string match {*\\} [string trimright $command \n]]} continue
    set words [string map [list \\\n " "] $command]
    set command_name [lindex $words 0]
    set object [lindex $words 1]
    if {$command_name eq "create_power_domain" && $object eq "PD_SEAM"} {
      append text "create_power_domain PD_SEAM -elements \{\n"
      foreach element [lsort $elements] {
        append text "  [list $element]\n"
      }
      append text "\}\n"
    } elseif {$command_name eq "set_isolation" && $object eq "iso_seam_outputs"} {
      set options [lrange $words 2 end]
      if {![dict exists $options -isolation_signal]} {
        error "the isolation strategy of $template names no signal"
      }
      dict set options -isolation_signal $enable_net
      append text "set_isolation iso_seam_outputs"
      dict for {option value} $options {
        append text " \\\n  $option [list $value]"
      }
      append text " \\\n  -instance \{\n"
      foreach clamp [lsort -index 0 $clamps] {
        append text "    [list $clamp]\n"
      }
      append text "  \}\n"
    } else {
      append text $command
    }
    set command ""
  }
  if {$command ne ""} {
    error "$template ends inside a command"
  }
  if {![string match "*create_power_domain PD_SEAM -elements*" $text] || ![string match "*-instance \{*" $text]} {
    error "$template has no PD_SEAM domain or no iso_seam_outputs strategy to rewrite"
  }

  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "UPF for the flat netlist: [llength $elements] cells in PD_SEAM, [llength $clamps] clamps on $enable_net"
}
