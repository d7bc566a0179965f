# ASAP7 VIEWS
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set kit_min_buffer {BUFx2_ASAP7_75t_L A Y}

# Corner name, Liberty corner code, voltage and temperature
set kit_corners {
  slow SS 0.63 100
  typical TT 0.70 25
  fast FF 0.77 25
}

array set kit_vt_code {LVT L RVT R SLVT SL}

proc kit_cell_lefs {vt_list} {
  global kit_dir kit_vt_code
  set lefs {}
  foreach vt $vt_list {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_$kit_vt_code($vt)_1x_220121a.lef
  }
  return $lefs
}

proc kit_macro_lefs {macros} {
  global kit_dir
  set lefs {}
  foreach macro $macros {
    lappend lefs $kit_dir/lef/$macro.lef
  }
  return $lefs
}

# Liberty of one corner (SS, TT or FF)
proc kit_cell_libs {corner vt_list} {
  global kit_lib_dir
  set libs {}
  foreach vt $vt_list {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The macros ship one typical view, used at every corner
proc kit_macro_libs {macros} {
  global kit_lib_dir
  set libs {}
  foreach macro $macros {
    lappend libs $kit_lib_dir/$macro.lib
  }
  return $libs
}

# Fill: decaps, then fillers for the gaps too narrow for them, in every threshold flavour. The filler placer
# matches each gap's implant to its neighbours', and with LVT fill alone it stopped at the first RVT gap (DPL-0050).
set kit_fill_cells {}
foreach tag {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend kit_fill_cells ${cell}_ASAP7_75t_$tag
  }
}
