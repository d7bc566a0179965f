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

# Each macro clock pin gets a buffer of its own beside the pin, fed from the leaf net whose driver lies nearest
# the pin among those that clock its former registers. Hung straight on a leaf, the pin ended a long wire from
# a leaf buffer clustered for the registers, and was clocked 220 ps after them.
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
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_net $net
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
