source flow/lib/kit.tcl
source flow/payette_cwd/setup.tcl
read_lef $kit_tech_lef
foreach lef [concat [kit_cell_lefs $vt_list] [kit_macro_lefs $macro_names]] {
  read_lef $lef
}
read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

# SRAM FACING AWAY FROM ITS CHANNEL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    break
  }
}

# CLAMP OUTSIDE THE SLICE
foreach inst [$block getInsts] {
  if {[string match $clamp_pattern [$inst getName]]} {
    $inst setLocation [ord::microns_to_dbu 150] [ord::microns_to_dbu 50]
    break
  }
}

# CLAMP WITH ITS ENABLE ON PIN A
foreach inst [$block getInsts] {
  if {[string match $clamp_pattern [$inst getName]] && [$inst findITerm B] ne "NULL"} {
    set data [[$inst findITerm A] getNet]
    set enable [[$inst findITerm B] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm B] disconnect
    [$inst findITerm A] connect $enable
    [$inst findITerm B] connect $data
    break
  }
}

# CHAIN 3 CUT AFTER ITS FIRST FLOP
# The port reaches the chain's first flop through the buffer that stitching gives it.
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set cut 0
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SI"} continue
  set second [[[[$iterm getInst] findITerm QN] getNet] getITerms]
  foreach load $second {
    if {[[$load getMTerm] getName] eq "SI"} {
      $load disconnect
      incr cut
    }
  }
}
if {$cut == 0} {
  error "chain 3 was not cut: no scan flop follows the first one of scan_in\[3\]"
}

write_db $::env(BUILD_DIR)/placed_fault.odb
