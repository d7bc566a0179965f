source flow/lib/kit.tcl
source flow/payette_cwd/setup.tcl

# The top level keeps only the 10 ps hold uncertainty as margin at the block's pins. We allow a model 5 ps, half of
# it, so that a model error can never take the whole margin of a hold check there. A larger difference between the
# model and the flat design is a fault of the model.
set tolerance_ps 5.0

# PORT GROUPS
# Group, clock of its budget, and ports, one group for each interface and direction. The reset pins are left out:
# they are released asynchronously and bounded with -ignore_clock_latency, which the model cannot carry, since it
# folds the clock insertion delay into its arcs. scan_in, scan_en and scan_mode reach no timing check in func.
set port_groups {
  desc_in       clk_core {desc_valid desc_data[*]}
  desc_out      clk_core {desc_ready}
  power_in      clk_core {pwr_seam_park pwr_iso_en}
  power_out     clk_core {pwr_seam_idle}
  cfg_in        clk_cfg  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  cfg_out       clk_cfg  {cfg_ack cfg_rdata[*]}
  launch_in     clk_core {launch_ready}
  launch_out    clk_core {launch_valid launch_data[*]}
  cpl0_in       clk_core {cpl0_valid cpl0_slot[*]}
  cpl0_out      clk_core {cpl0_ready}
  cpl1_in       clk_core {cpl1_valid cpl1_slot[*]}
  cpl1_out      clk_core {cpl1_ready}
  d2d_in        clk_seam {d2d_tx_credit d2d_rx_valid d2d_rx_flit[*] d2d_link_up}
  d2d_out       clk_seam {d2d_tx_valid d2d_tx_flit[*] d2d_rx_credit d2d_link_ready}
  scan_out      clk_core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
  scan_out_cfg  clk_cfg  {scan_out[6]}
  scan_out_seam clk_seam {scan_out[7]}
}

foreach name {COMPARE_CORNER COMPARE_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set code $::env(COMPARE_CORNER)
set corner ""
foreach {name kit_code volts degrees} $kit_corners {
  if {$kit_code eq $code} {
    set corner $name
  }
}
if {$corner eq ""} {
  error "COMPARE_CORNER must be SS, TT or FF"
}

# BOUNDARY CONDITIONS
# Both sides are read without the SDC's driving cells, the clock pins' included, so that every input switches as an
# ideal step, as it did when the model was written. With a driving cell, the flat side would time the driver into
# the port net's RC and pass its slew to the cells inside, while the model side would time it into the pin's lumped
# capacitance and drop the slew, a difference that no Liberty pin can carry. The func loads stay on the outputs of
# both sides.
proc read_func_constraints {reader} {
  global drivers_set_aside
  set drivers_set_aside 0
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    incr ::drivers_set_aside
  }
  $reader constraints/func.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  if {$drivers_set_aside == 0} {
    error "no set_driving_cell of constraints/func.sdc was set aside"
  }
  puts "Driving cells of constraints/func.sdc set aside: $drivers_set_aside"
}

# BOUNDARY FIGURES
# Each port is timed against the clock edge at its clock pin, with no external delay. The model is written with
# the SDC's derates set aside and the top level derates it as one cell, so both sides are timed without them.
# Every figure includes the clock uncertainty of func, which is the same on both sides, and the periods are those
# of the clock_period table that the func constraints set.
#   setup          period less the worst setup slack from the input
#   hold           the worst hold slack from the input, negated
#   clock-to-out   period less the worst setup slack into the output
# An input's slack is read from the port, which takes the worst path through it. An output takes the worst path
# launched by its own clock: the east-edge outputs and scan_out[7] also have a path from clk_core, the isolation
# level through the clamps, which the block bounds as a crossing and the model turns into a clock-to-output arc.
proc input_slack {port delay} {
  set slack [get_property $port slack_$delay]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
}

proc output_slack {port clock} {
  set worst ""
  foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 20 -endpoint_path_count 20] {
    if {[$path_end is_path_delay] || [$path_end is_unconstrained]} continue
    set launch [get_property $path_end startpoint_clock]
    if {$launch eq "" || [get_name $launch] ne $clock} continue
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The figures go to a partial file first, so that a session that stops leaves no file behind for make.
proc write_figures {file_name source} {
  global port_groups clock_period
  set_cmd_units -time ps
  unset_timing_derate
  foreach {group clock patterns} $port_groups {
    foreach port [get_ports $patterns] {
      unset_input_delay $port
      unset_output_delay $port
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
      }
    }
  }

  set file [open $file_name.part w]
  puts $file "# $source"
  foreach {group clock patterns} $port_groups {
    set period [dict get $clock_period $clock]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {![port_connected $name]} continue
      if {[get_property $port direction] eq "input"} {
        set setup [input_slack $port max]
        if {$setup ne ""} {
          puts $file [format "%s setup %s %.2f" $group $name [expr {$period - $setup}]]
        }
        set hold [input_slack $port min]
        if {$hold ne ""} {
          puts $file [format "%s hold %s %.2f" $group $name [expr {-$hold}]]
        }
      } else {
        set setup [output_slack $port $clock]
        if {$setup ne ""} {
          puts $file [format "%s clock-to-out %s %.2f" $group $name [expr {$period - $setup}]]
        }
      }
    }
  }
  close $file
  file rename -force $file_name.part $file_name
}

# FLAT SIDE
# The final database with its SPEF, or placement estimates while no routed database exists.
if {[info exists ::env(COMPARE_DB)]} {
  set given [thread_count]
  source flow/lib/stage.tcl
  set_thread_count $given
  read_timing_views $corner
  read_db $::env(COMPARE_DB)
  set_wire_parasitics
  set ::clock_tree_built 1
  read_func_constraints read_sdc_strict

  # An unread input, which the timer gives a slack of zero, has no instance pin on its net.
  proc port_connected {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0}]
  }

  if {[info exists ::env(COMPARE_SPEF)]} {
    # The hand-off SPEF carries the names without escaped underscores, as flow/handoff.tcl wrote it.
    puts "Instances and nets renamed for the SPEF reader: [plain_spef_names]"
    read_spef $::env(COMPARE_SPEF)
    set parasitics "extracted parasitics ($::env(COMPARE_SPEF))"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }
  write_figures $::env(COMPARE_OUT) "$::env(COMPARE_DB), $parasitics"
  puts "Flat boundary figures at $code written to $::env(COMPARE_OUT)"
  exit
}

# MODEL SIDE
# The model is read into a top that holds one instance of it, made from the model's own ports, and timed with
# the func SDC. The SDC's crossing bounds name inner registers, which the model does not have, so they are
# reported as unmatched and set nothing.
foreach name {COMPARE_MODEL COMPARE_FLAT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name is not set or names no file"
  }
}
foreach lib [concat [kit_cell_libs $code $vt_list] [kit_macro_libs $macro_names]] {
  read_liberty $lib
}
read_liberty $::env(COMPARE_MODEL)
set model [get_lib_cells -quiet */$design_name]
if {[llength $model] != 1} {
  error "$::env(COMPARE_MODEL) holds no cell $design_name"
}

set declarations {}
set connections {}
set iterator [$model liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [$port name]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[([0-9]+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [get_property $port direction] $range$name"
  lappend connections "    .$name\($name\)"
}
$iterator finish
set wrapper [file rootname $::env(COMPARE_OUT)]_top.v
set file [open $wrapper w]
puts $file "module ${design_name}_top (\n[join $declarations ,\n]\n);\n  $design_name u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $file
read_verilog $wrapper
link_design ${design_name}_top

set ::clock_tree_built 1
read_func_constraints read_sdc

# Every port of the top reaches the model, which has no arc at an unread input.
proc port_connected {name} {
  return 1
}

set model_figures [file rootname $::env(COMPARE_OUT)]_model.txt
write_figures $model_figures $::env(COMPARE_MODEL)

# COMPARISON
proc read_figures {file_name} {
  set figures [dict create]
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      error "$file_name: unreadable line '$line'"
    }
    lassign $line group figure port value
    dict set figures [list $group $figure] $port $value
  }
  close $file
  return $figures
}

set file [open $::env(COMPARE_FLAT)]
set flat_source [string trim [string range [gets $file] 1 end]]
close $file
set flat [read_figures $::env(COMPARE_FLAT)]
set modelled [read_figures $model_figures]
set misses {}
set largest 0.0
set largest_row "none"
set largest_port "none"
set lines {}
lappend lines "Boundary timing at $code in func: flat design ($flat_source) against model ($::env(COMPARE_MODEL))"
lappend lines [format "%-14s %-13s %6s %11s %11s  %-18s %11s" group figure ports "flat worst" "model worst" port \
  difference]
foreach {group clock patterns} $port_groups {
  set figures [expr {[get_property [lindex [get_ports $patterns] 0] direction] eq "input" ? {setup hold} : {clock-to-out}}]
  foreach figure $figures {
    set key [list $group $figure]
    set flat_ports [expr {[dict exists $flat $key] ? [dict get $flat $key] : {}}]
    set model_ports [expr {[dict exists $modelled $key] ? [dict get $modelled $key] : {}}]
    if {[dict size $flat_ports] == 0 || [dict size $model_ports] == 0} {
      lappend lines [format "%-14s %-13s %6s %11s %11s  %-18s %11s" $group $figure - \
        [expr {[dict size $flat_ports] ? "" : "missing"}] [expr {[dict size $model_ports] ? "" : "missing"}] "" ""]
      lappend misses "$group $figure missing from the [expr {[dict size $flat_ports] ? "model" : "flat design"}]"
      continue
    }
    set only {}
    foreach port [lsort -unique [concat [dict keys $flat_ports] [dict keys $model_ports]]] {
      if {![dict exists $flat_ports $port] || ![dict exists $model_ports $port]} {
        lappend only $port
      }
    }
    if {[llength $only] > 0} {
      lappend misses "$group $figure timed on one side only at [join $only {, }]"
    }
    set flat_worst [tcl::mathfunc::max {*}[dict values $flat_ports]]
    set model_worst [tcl::mathfunc::max {*}[dict values $model_ports]]

    # Each port is judged on its own figure, so that a group's worst port cannot hide a larger error at another.
    set worst_port ""
    set difference 0.0
    dict for {port value} $flat_ports {
      if {![dict exists $model_ports $port]} continue
      set port_difference [expr {[dict get $model_ports $port] - $value}]
      if {$worst_port eq "" || abs($port_difference) > abs($difference)} {
        set worst_port $port
        set difference $port_difference
      }
    }
    if {$worst_port eq ""} {
      lappend lines [format "%-14s %-13s %6d %11.1f %11.1f  %-18s %11s" $group $figure [dict size $flat_ports] \
        $flat_worst $model_worst - ""]
      continue
    }
    lappend lines [format "%-14s %-13s %6d %11.1f %11.1f  %-18s %+11.1f" $group $figure [dict size $flat_ports] \
      $flat_worst $model_worst $worst_port $difference]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_row "$group $figure"
      set largest_port $worst_port
    }
  }
}
if {abs($largest) > $tolerance_ps} {
  lappend misses [format "largest difference %+.1f ps (%s) at %s, over the %.0f ps tolerance" $largest $largest_row \
    $largest_port $tolerance_ps]
}
lappend lines [format "Largest difference %+.1f ps (%s) at %s, tolerance %.0f ps" $largest $largest_row \
  $largest_port $tolerance_ps]
foreach miss $misses {
  lappend lines "MISS  $miss"
}
lappend lines [expr {[llength $misses] > 0 ? "BOUNDARY COMPARE FAIL at $code" : "BOUNDARY COMPARE PASS at $code"}]
set file [open $::env(COMPARE_OUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $misses] > 0} {
  exit 1
}
