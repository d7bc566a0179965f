# Launch loop of the tracker: the worst setup paths into its commit registers (u_tracker.core_q, the per-core
# counters that every launch and completion updates), at the slow corner in func, and how far each cell of those
# paths lies from the register that it ends at. The design review's row B1 keeps the loop within 60 um of the
# commit registers, and its slack must not be negative.
#
#   LOOP_DB     the database (required)
#   LOOP_SPEF   extracted parasitics of the slow corner; without it, placement estimates (the report names which)
#   LOOP_PATHS  how many endpoints to report (default 20)
#   LOOP_OUT    file for the report (default: standard output only)
set distance_bound_um 60.0
set path_count [expr {[info exists ::env(LOOP_PATHS)] ? $::env(LOOP_PATHS) : 20}]
set endpoint_pattern {u_tracker.core_q*}

set given [thread_count]
source flow/lib/stage.tcl
set_thread_count $given

if {![info exists ::env(LOOP_DB)] || ![file exists $::env(LOOP_DB)]} {
  error "LOOP_DB is not set or names no file"
}
read_timing_views slow
read_db $::env(LOOP_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(LOOP_DB) holds no design"
}
set_wire_parasitics
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
if {[info exists ::env(LOOP_SPEF)]} {
  if {![file exists $::env(LOOP_SPEF)]} {
    error "LOOP_SPEF names no file: $::env(LOOP_SPEF)"
  }
  read_spef $::env(LOOP_SPEF)
  set parasitics "extracted ($::env(LOOP_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# The database of an instance that the timer names: the database keeps the netlist's escapes before brackets.
proc db_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

# Centre of an instance in um
proc centre {name} {
  set inst [db_instance $name]
  set box [$inst getBBox]
  return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}

# Instance of a pin, from its full name: the flat netlist has no '/' in an instance name.
proc pin_instance {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

set endpoints [get_pins -quiet [list $endpoint_pattern/D]]
if {[llength $endpoints] == 0} {
  error "no commit register matches $endpoint_pattern"
}
set lines {}
lappend lines "tracker launch loop, slow corner, func, $parasitics"
lappend lines "[llength $endpoints] commit register inputs; the $path_count worst (slack ps, cells, farthest cell from the endpoint register in um)"
lappend lines [format "%-8s %-6s %-9s %-44s %s" slack cells farthest startpoint endpoint]

set worst_slack ""
set worst_distance 0.0
set farthest_cell ""
set paths [find_timing_paths -to $endpoints -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "the timer found no path into the commit registers"
}
foreach path_end $paths {
  set pins [[$path_end path] pins]
  set end_pin [lindex $pins 0]
  set end_cell [pin_instance $end_pin]
  lassign [centre $end_cell] end_x end_y
  # Pins come from the endpoint back to the clock source. The data cells are those whose outputs lie between the
  # endpoint and the first register or macro behind it, which launches the path; the clock network before it is
  # left out.
  set cells {}
  set start_cell ""
  foreach pin [lrange $pins 1 end] {
    set name [pin_instance $pin]
    if {$name eq "" || [get_property $pin direction] ne "output"} continue
    if {$name ni $cells} {
      lappend cells $name
    }
    set master [[db_instance $name] getMaster]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|fake)} [$master getName]]} {
      set start_cell $name
      set start_pin [get_full_name $pin]
      break
    }
  }
  if {$start_cell eq ""} {
    error "no register or macro launches the path into $end_cell"
  }
  set farthest 0.0
  foreach name $cells {
    lassign [centre $name] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$distance > $farthest} {
      set farthest $distance
    }
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set farthest_cell "$name on the path into $end_cell"
    }
  }
  set slack [expr {[$path_end slack] * 1e12}]
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
  }
  lappend lines [format "%-8.1f %-6d %-9.1f %-44s %s" $slack [llength $cells] $farthest $start_pin [get_full_name $end_pin]]
}

set status 0
if {$worst_slack < 0} {
  lappend lines [format "MISS   loop slack not negative: worst %.1f ps" $worst_slack]
  set status 1
} else {
  lappend lines [format "PASS   loop slack not negative: worst %.1f ps" $worst_slack]
}
if {$worst_distance > $distance_bound_um} {
  lappend lines [format "MISS   loop within %.0f um of its commit register: %.1f um, %s" $distance_bound_um $worst_distance $farthest_cell]
  set status 1
} else {
  lappend lines [format "PASS   loop within %.0f um of its commit register: farthest %.1f um, %s" $distance_bound_um $worst_distance $farthest_cell]
}
set text [join $lines \n]
puts $text
if {[info exists ::env(LOOP_OUT)]} {
  set file [open $::env(LOOP_OUT) w]
  puts $file $text
  close $file
}
if {$status} {
  error "the tracker loop misses its bounds"
}
