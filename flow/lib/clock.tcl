# Macro clock pins leave their nets for the tree build. Each entry keeps the pin and the registers that shared
# its net, among which it finds its leaf afterwards.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || $net eq "NULL"} continue
      set registers {}
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK"} {
          lappend registers [$load getInst]
        }
      }
      lappend detached [list $iterm $registers]
      $iterm disconnect
    }
  }
  return $detached
}

# Each macro clock pin gets a buffer of its own beside the pin, which stands in for a leaf buffer: it is fed from
# the net that drives the leaf buffer lying nearest the pin among those that clock its former registers. Hung
# straight on a leaf, the pin ended a long wire from a leaf buffer clustered for the registers, and was clocked
# 220 ps after them (run 08); fed from the leaf net through its own buffer, it still came one buffer after them,
# and the SRAMs of the intake were the latest sinks of clk_core by 17 to 24 ps (run 10).
proc attach_macro_clocks {detached buffer_cell} {
  set attached 0
  foreach entry $detached {
    lassign $entry iterm registers
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_net ""
    set best_distance 1e18
    set seen [dict create]
    foreach flop $registers {
      set net [[$flop findITerm CLK] getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} continue
        set leaf [$load getInst]
        set feed ""
        foreach input [$leaf getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed [$input getNet]
          }
        }
        if {$feed eq ""} {
          error "leaf [$leaf getName] of [$inst getName] has no input net"
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_net $feed
          set best_distance $distance
        }
      }
    }
    if {$best_net eq ""} {
      error "[$inst getName] shared its clock with no register on a built tree"
    }
    $iterm connect $best_net

    set macro_box [$inst getBBox]
    set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
    set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
    set x [expr {[ord::dbu_to_microns $edge] + 1.5 * $side}]
    set y [ord::dbu_to_microns $pin_y]
    set name [string map {. _ / _ [ _ ] _} [$inst getName]]_clk
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr attached
  }
  return $attached
}

# The tree builder keeps its branch buffers off the macros, and where macros fill the middle of a region it puts
# them all on one side: in the seam region, whose SRAMs stand between a west and an east strip of logic, one
# buffer east of the SRAMs drove 14 leaf buffers 60 um away in the west strip, and their inputs saw 211 ps of slew
# (run 10). Each branch buffer of the clock whose leaf loads lie, all of them, more than min_um from it moves to
# the middle of those loads; its own input wire grows instead, with one load on it. Legalization follows in the
# stage. Returns the number of buffers moved.
proc centre_branch_buffers {clock min_um} {
  set block [ord::get_db_block]
  set min_dbu [ord::microns_to_dbu $min_um]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_*_$clock" $name] || [string match "clkbuf_leaf_*" $name]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq ""} continue
    set xs {}
    set ys {}
    set leaves_only 1
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      set sink [$load getInst]
      if {![string match "clkbuf_leaf_*" [$sink getName]]} {
        set leaves_only 0
        break
      }
      lassign [$sink getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaves_only || [llength $xs] == 0} continue
    lassign [$inst getLocation] bx by
    set nearest [tcl::mathfunc::min {*}[lmap x $xs y $ys {expr {abs($x - $bx) + abs($y - $by)}}]]
    if {$nearest <= $min_dbu} continue
    set cx [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set cy [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    puts [format "Branch buffer %s moves from (%.1f, %.1f) to (%.1f, %.1f) um, beside its %d leaves" $name \
      [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] \
      [llength $xs]]
    $inst setLocation $cx $cy
    incr moved
  }
  return $moved
}

# The tree builder's sink clustering leaves a few registers on a leaf buffer far from them. On the clock tree of
# commit 92a2bf8, u_tracker.written_q[10] hung 126 um and u_tracker.ap_onehot_q[10] 91 um from their leaf, among
# ten registers beside it, and the first saw 125 ps of clock slew at TT on placement estimates; sign-off had read
# those two pins at 80.6 ps at TT on run 13, against 60 ps, and they were the only ones over. Each register more
# than max_um from its leaf buffer moves to the nearest leaf buffer of the same tree (the same name after
# clkbuf_leaf_N_), if that one lies at half the distance or less. Clock gates and macros stay where they are.
# Returns the number of registers moved.
proc rehang_far_registers {max_um} {
  set block [ord::get_db_block]
  set max_dbu [ord::microns_to_dbu $max_um]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
      dict lappend leaves $tree $inst
    }
  }
  set moved 0
  dict for {tree insts} $leaves {
    foreach leaf $insts {
      lassign [$leaf getLocation] leaf_x leaf_y
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set register [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} continue
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance <= $max_dbu} continue
        set nearest ""
        set nearest_distance $distance
        foreach other $insts {
          lassign [$other getLocation] other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $other_distance
          }
        }
        if {$nearest eq "" || $nearest_distance > $distance / 2} continue
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        puts [format "Register %s moves from %s (%.1f um away) to %s (%.1f um away)" [$register getName] \
          [$leaf getName] [ord::dbu_to_microns $distance] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
        incr moved
      }
    }
  }
  return $moved
}
