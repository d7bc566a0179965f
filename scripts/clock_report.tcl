# BOUNDS
# Every pin of a clock network stays within its slew limit as the timer reads it, which is the Liberty
# max_transition (320 ps on the ASAP7 cells) or the SDC's where that is tighter. The timer applies no limit to the
# macros' clock pins, so every pin that it leaves unchecked is held to the macros' Liberty default_max_transition.
# Skew within clk_core and clk_seam stays under 60 ps, under 5% of the core period and 6% of the seam period, since
# it costs hold buffers and setup margin on every path inside the domain. clk_cfg, at 5 ns, has no skew bound.
set unchecked_slew_limit_ps 227
set skew_bound_ps {clk_core 60 clk_seam 60}
set clock_names {clk_core clk_seam clk_cfg}
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : {func seam_off shift}}]
set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : {slow fast}}]
set network_cells {^(BUF|INV|CKINV|HB|ICG)}

# ONE CORNER AND MODE
# Latencies mix with several corners loaded, so every corner and mode is timed in an openroad session of its own,
# started below, which writes one line a clock to its results file.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  set mode $::env(CLOCK_MODE)
  set given [thread_count]
  source flow/lib/stage.tcl
  set_thread_count $given

  read_timing_views $corner
  read_db $::env(CLOCK_DB)
  set_wire_parasitics
  # Clock wires are estimated on M5, as in the tree build.
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so every register behind a clock gate would
  # lose its clock in shift. scan_en is left free here, which leaves the clock paths themselves as they are.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {[info exists ::env(CLOCK_SPEF_$corner)]} {
    read_spef $::env(CLOCK_SPEF_$corner)
  } else {
    estimate_parasitics -placement
  }

  # Pin, limit, slew and slack of every pin on a net, from the timer's slew check
  proc slew_checks {net} {
    set count [llength [get_pins -of_objects $net]]
    tee -variable text -quiet [list report_check_types -max_slew -net $net -max_count [expr {$count + 1}]]
    set checks {}
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> pin limit slew slack]} {
        error "unparsed slew check line: $line"
      }
      lappend checks [list $pin $limit $slew $slack]
    }
    return $checks
  }

  set results [open $::env(CLOCK_RESULTS) w]
  foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      error "$mode has no clock $name"
    }
    set source [lindex [get_property $clock sources] 0]
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "$name has no net at its source"
    }

    # CLOCK NETWORK
    # Buffers, inverters and clock gates are followed from the clock pin to the register and macro clock pins.
    set nets [list [get_nets [[$bterm getNet] getName]]]
    set network_nets {}
    set sinks {}
    set macro_sinks 0
    set other_loads 0
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend network_nets $net
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp $::network_cells $master]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ni {"" NULL}} {
              lappend nets $next
            }
          }
        } elseif {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
          lappend sinks $pin
          incr macro_sinks [string match fake* $master]
        } else {
          incr other_loads
          puts "$name reaches [get_full_name $pin] ($master), not a clock pin"
        }
      }
    }
    if {[llength $sinks] == 0} {
      error "$name reaches no register or macro clock pin"
    }

    # INSERTION DELAY AND SKEW
    # Late arrivals at the sinks, derates of the mode included
    set delays {}
    set register_delays {}
    set unclocked {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      lappend delays $arrival
      if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_delays $arrival
      }
    }
    if {[llength $unclocked] > 0} {
      error "$name: [llength $unclocked] sinks without a clock arrival, [lrange $unclocked 0 4]"
    }
    set minimum [tcl::mathfunc::min {*}$delays]
    set maximum [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set register_skew [expr {[llength $register_delays] == 0 ? 0 :
      [tcl::mathfunc::max {*}$register_delays] - [tcl::mathfunc::min {*}$register_delays]}]

    # SLEW
    set limits [dict create]
    set slews [dict create]
    foreach net $network_nets {
      foreach pin [get_pins -of_objects $net] {
        dict set slews [get_full_name $pin] [get_property $pin slew_max]
      }
      foreach check [slew_checks $net] {
        lassign $check pin limit slew slack
        dict set limits $pin $limit
        dict set slews $pin $slew
      }
    }
    set worst_slew {0 "" 0}
    set worst_slack {"" 1e30 0 0}
    dict for {pin slew} $slews {
      if {![string is double -strict $slew] || $slew > 1e6} {
        error "$name: no slew at $pin"
      }
      set limit [expr {[dict exists $limits $pin] ? [dict get $limits $pin] : $::unchecked_slew_limit_ps}]
      if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew $pin $limit]
      }
      if {$limit - $slew < [lindex $worst_slack 1]} {
        set worst_slack [list $pin [expr {$limit - $slew}] $slew $limit]
      }
    }
    set pins [dict size $slews]
    puts $results [list $corner $mode $name [llength $sinks] $macro_sinks $other_loads [llength $network_nets] $pins \
      [format %.1f $minimum] [format %.1f $mean] [format %.1f $maximum] [format %.1f [expr {$maximum - $minimum}]] \
      [format %.1f $register_skew] {*}$worst_slew {*}$worst_slack]
  }
  close $results
  exit 0
}

# ALL CORNERS AND MODES
set out_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "$::env(BUILD_DIR)/clock_report"}]
file mkdir $out_dir
if {![file readable $::env(CLOCK_DB)]} {
  error "cannot read $::env(CLOCK_DB)"
}
set rows {}
set failed {}
foreach corner $corners {
  foreach mode $modes {
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_MODE) $mode
    set ::env(CLOCK_RESULTS) $out_dir/$corner.$mode.txt
    file delete $::env(CLOCK_RESULTS)
    set log $out_dir/$corner.$mode.log
    if {[catch {exec openroad -no_init -no_splash -threads [thread_count] -exit [info script] > $log 2>@1}]} {
      lappend failed "$corner $mode: [lindex [split [string trim [exec tail -n 3 $log]] \n] end]"
      continue
    }
    set file [open $::env(CLOCK_RESULTS)]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[llength $lines] != [llength $clock_names]} {
      lappend failed "$corner $mode: [llength $lines] result lines for [llength $clock_names] clocks"
    }
    foreach line $lines {
      if {[catch {llength $line} count] || $count != 20} {
        error "unparsed result line in $::env(CLOCK_RESULTS): $line"
      }
      lappend rows $line
    }
  }
}
unset ::env(CLOCK_CORNER)

# TABLE
# Sinks are register and macro clock pins, of them macros; other loads take the clock as data. Insertion delay and
# skew cover every sink, and the register skew leaves the macros out.
puts [format "%-6s %-9s %-9s %6s %6s %5s %6s %8s %8s %8s %7s %7s %7s %7s  %s" corner mode clock sinks macros other \
  pins min_ps mean_ps max_ps skew_ps reg_ps slew_ps limit "worst slew pin"]
foreach row $rows {
  lassign $row corner mode name sinks macro_sinks other_loads nets pins minimum mean maximum skew register_skew \
    slew slew_pin limit
  puts [format "%-6s %-9s %-9s %6d %6d %5d %6d %8.1f %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f  %s" $corner $mode $name \
    $sinks $macro_sinks $other_loads $pins $minimum $mean $maximum $skew $register_skew $slew $limit $slew_pin]
}
puts ""

# BOUNDS MET
set misses 0
proc bound {ok text} {
  global misses
  puts "[expr {$ok ? "PASS" : "MISS"}]   $text"
  if {!$ok} {
    incr misses
  }
}
foreach name $clock_names {
  set worst ""
  foreach row $rows {
    lassign $row corner mode clock
    if {$clock eq $name && ($worst eq "" || [lindex $row 17] < [lindex $worst 17])} {
      set worst $row
    }
  }
  if {$worst eq ""} {
    bound 0 "clock slew of $name within its limits: not measured"
    continue
  }
  lassign $worst corner mode clock
  lassign [lrange $worst 16 19] pin slack slew limit
  bound [expr {$slack >= 0}] [format "clock slew of %s within its limits: worst %.1f ps against %.1f ps at %s (%s, %s)" \
    $name $slew $limit $pin $mode $corner]
}
dict for {name bound_ps} $skew_bound_ps {
  set worst ""
  foreach row $rows {
    if {[lindex $row 2] eq $name && ($worst eq "" || [lindex $row 11] > [lindex $worst 11])} {
      set worst $row
    }
  }
  if {$worst eq ""} {
    bound 0 "skew of $name under $bound_ps ps: not measured"
    continue
  }
  bound [expr {[lindex $worst 11] < $bound_ps}] [format "skew of %s under %d ps: worst %.1f ps (%s, %s)" \
    $name $bound_ps [lindex $worst 11] [lindex $worst 1] [lindex $worst 0]]
}
foreach failure $failed {
  bound 0 "timed $failure"
}
if {$misses > 0} {
  error "$misses clock bounds missed or not measured"
}
