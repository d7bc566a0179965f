# Every DFFHQN flop becomes the SDFH flop of the same drive and threshold. The two masters differ in pins, so the
# instance is made anew on the same nets and takes the old name. Synchronizer and reset flops with an
# asynchronous clear have no scan twin and stay as they are.
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> drive vt]} continue
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# Scan flops clocked by one clock, as database instances, optionally only those of one group
proc scan_flops_of {clock {group ""}} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set member [$inst getGroup]
    set member [expr {$member eq "NULL" ? "" : [$member getName]}]
    if {$member eq $group} {
      lappend flops $inst
    }
  }
  return $flops
}

# Column by column, up one column and down the next, so that neighbours in a chain are neighbours on the die
proc snake_order {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A chain must not end on a synchronizer's first stage, which may be metastable at capture
proc safe_chain_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![string match *stage1_q* [$inst getName]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "chain holds first stages only"
}

# The input of a chain: the net that the scan_in port or its buffer drives
proc chain_source_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The cell input that the last flop of a chain drives: that of the clamp ahead of a seam scan_out, or else that of
# the buffer nearest the core on the port's net. The clamp must stay in the chain's path, since scan_out[7] leaves
# the switched domain.
proc chain_sink_iterm {port} {
  global clamp_pattern
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sink ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match $clamp_pattern [$driver getName]]} {
      return [$driver findITerm A]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
  if {$sink eq ""} {
    error "$port has no buffer or clamp ahead of it"
  }
  return $sink
}

# The net that feeds a chain's first flop. A scan input has no load when placement buffers the ports, so a chain
# whose port has no buffer yet gets one here, placed at the port's edge of the core for detailed placement to
# legalize. Without it the port meets its first flop directly, which the port buffer rule forbids and which
# missed hold by 14.4 ps at SS on run 13.
proc scan_input_net {index buffer_master} {
  set block [ord::get_db_block]
  set port scan_in\[$index\]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set source [chain_source_net $port]
  if {$source ne $net} {
    return $source
  }
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "no master $buffer_master for the scan input buffers"
  }
  set name scan_in_buffer_$index
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  set source [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $source
  lassign [$bterm getFirstPinLocation] valid x y
  if {!$valid} {
    error "$port has no placed pin"
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $source
}

proc stitch_chain {index flops} {
  global scan_input_buffer
  set block [ord::get_db_block]
  set source [scan_input_net $index $scan_input_buffer]
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      [$inst findITerm QN] connect $source
    }
  }
  set sink [chain_sink_iterm scan_out\[$index\]]
  $sink disconnect
  $sink connect $source
}

# Chains 0 to 5 share the always-on clk_core flops in six balanced runs, chain 6 holds clk_cfg and chain 7 the seam.
proc stitch_scan_chains {} {
  set chains {}
  set core_flops [snake_order [scan_flops_of clk_core] [ord::microns_to_dbu 10]]
  set count [llength $core_flops]
  for {set index 0} {$index < 6} {incr index} {
    set first [expr {$index * $count / 6}]
    set last [expr {($index + 1) * $count / 6 - 1}]
    lappend chains [lrange $core_flops $first $last]
  }
  lappend chains [snake_order [scan_flops_of clk_cfg] [ord::microns_to_dbu 10]]
  lappend chains [snake_order [scan_flops_of clk_seam seam] [ord::microns_to_dbu 10]]

  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
    }
  }
  set stitched 0
  foreach chain $chains index {0 1 2 3 4 5 6 7} {
    if {[llength $chain] == 0} {
      error "scan chain $index has no flops"
    }
    set chain [safe_chain_end $chain]
    stitch_chain $index $chain
    incr stitched [llength $chain]
    puts "Scan chain $index: [llength $chain] flops"
  }
  if {$stitched != $total} {
    error "[expr {$total - $stitched}] scan flops are on no chain, which means a flop of the seam is on another clock or a flop sits on no chain clock"
  }
}
