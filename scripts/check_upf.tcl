source flow/lib/kit.tcl
source flow/payette_cwd/setup.tcl

set netlist $::env(UPF_NETLIST)
set upf $::env(UPF_FILE)
foreach file [list $netlist $upf] {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

read_lef $kit_tech_lef
foreach lef [concat [kit_cell_lefs $vt_list] [kit_macro_lefs $macro_names]] {
  read_lef $lef
}
foreach lib [concat [kit_cell_libs TT $vt_list] [kit_macro_libs $macro_names]] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_name

set block [ord::get_db_block]
set misses 0

# The UPF spells a name as the netlist does, and the database escapes the brackets in it.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The net that a buffer tree starts from, since placement buffers the isolation enable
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

proc target {name ok detail} {
  global misses
  puts [format "%-6s %-40s %s" [expr {$ok ? "pass" : "MISS"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

# UPF COMMANDS
# read_upf sources the file, and OpenROAD has no supply or power state commands, and no -include_scope,
# -isolation_power_net, -isolation_ground_net or -instance options. Those are taken here and kept for the checks
# below. OpenROAD stores a domain's elements without looking them up, so every name is looked up below.
set supply_ports {}
set supply_nets {}
set port_states [dict create]
set connections {}
set domain_supplies [dict create]
set isolation_supplies [dict create]
set isolation_instances [dict create]
set psts [dict create]
set pst_states {}
set design_top ""

proc upf_options {command words keys} {
  set options [dict create]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word ni $keys || $index + 1 >= [llength $words]} {
      error "$command: $word is not read by this check"
    }
    dict lappend options $word [lindex $words [incr index]]
  }
  return $options
}

proc upf_version {version} {
  if {$version ni {2.0 2.1}} {
    error "upf_version $version is not read by this check"
  }
}

proc set_design_top {name} {
  set ::design_top $name
}

proc create_supply_port {name} {
  lappend ::supply_ports $name
}

proc create_supply_net {name} {
  lappend ::supply_nets $name
}

proc connect_supply_net {net args} {
  set options [upf_options connect_supply_net $args -ports]
  foreach port [concat {*}[dict get $options -ports]] {
    lappend ::connections [list $net $port]
  }
}

proc set_domain_supply_net {domain args} {
  set options [upf_options set_domain_supply_net $args {-primary_power_net -primary_ground_net}]
  dict set ::domain_supplies $domain $options
}

proc add_port_state {port args} {
  set options [upf_options add_port_state $args -state]
  foreach state [dict get $options -state] {
    dict lappend ::port_states $port [lindex $state 0]
  }
}

proc create_pst {name args} {
  set options [upf_options create_pst $args -supplies]
  dict set ::psts $name [concat {*}[dict get $options -supplies]]
}

proc add_pst_state {name args} {
  set options [upf_options add_pst_state $args {-pst -state}]
  lappend ::pst_states [list $name [dict get $options -pst] [concat {*}[dict get $options -state]]]
}

rename create_power_domain openroad_create_power_domain
proc create_power_domain {args} {
  set scope [lsearch -exact $args -include_scope]
  if {$scope >= 0} {
    set args [lreplace $args $scope $scope -elements .]
  }
  openroad_create_power_domain {*}$args
}

rename set_isolation openroad_set_isolation
proc set_isolation {name args} {
  set own {-isolation_power_net -isolation_ground_net -instance}
  set keys [concat $own -domain -applies_to -clamp_value -isolation_signal -isolation_sense -location]
  set options [upf_options set_isolation $args $keys]
  set passed {}
  dict for {option values} $options {
    if {$option eq "-instance"} {
      dict set ::isolation_instances $name [lindex $values 0]
    } elseif {$option in $own} {
      dict set ::isolation_supplies $name $option [lindex $values 0]
    } else {
      lappend passed $option [lindex $values 0]
    }
  }
  if {[$::block findPowerDomain [dict get $options -domain]] eq "NULL"} {
    error "set_isolation $name: no power domain [dict get $options -domain]"
  }
  openroad_set_isolation {*}$passed $name
}

read_upf -file $upf

# DESIGN AND SUPPLIES
target "design top" [expr {$design_top eq [$block getName]}] "UPF $design_top, netlist [$block getName]"

set faults {}
foreach connection $connections {
  lassign $connection net port
  if {$net ni $supply_nets || $port ni $supply_ports} { lappend faults "$net to $port" }
}
foreach port $supply_ports {
  if {![dict exists $port_states $port]} { lappend faults "$port without states" }
}
dict for {domain supplies} $domain_supplies {
  if {[$block findPowerDomain $domain] eq "NULL"} { lappend faults "supplies of unknown domain $domain" }
  foreach net [concat {*}[dict values $supplies]] {
    if {$net ni $supply_nets} { lappend faults "$domain on unknown net $net" }
  }
}
foreach domain [$block getPowerDomains] {
  if {![dict exists $domain_supplies [$domain getName]]} { lappend faults "[$domain getName] without supplies" }
}
foreach pst_state $pst_states {
  lassign $pst_state name pst states
  if {![dict exists $psts $pst]} {
    lappend faults "state $name of unknown table $pst"
    continue
  }
  set supplies [dict get $psts $pst]
  if {[llength $states] != [llength $supplies]} {
    lappend faults "state $name has [llength $states] values for [llength $supplies] supplies"
    continue
  }
  foreach supply $supplies state $states {
    if {![dict exists $port_states $supply] || $state ni [dict get $port_states $supply]} {
      lappend faults "state $name: $supply has no state $state"
    }
  }
}
target "supplies and power states" [expr {[llength $faults] == 0}] \
  "[llength $supply_nets] nets, [llength $pst_states] states [lrange $faults 0 4]"

# DOMAIN ELEMENTS
set domain_of [dict create]
set missing {}
set counts {}
foreach domain [$block getPowerDomains] {
  set found 0
  foreach element [$domain getElements] {
    if {$element eq "."} continue
    if {[find_inst $element] eq "NULL"} {
      lappend missing $element
      continue
    }
    dict set domain_of [[find_inst $element] getName] [$domain getName]
    incr found
  }
  lappend counts "[$domain getName] $found"
}
target "every domain element in the netlist" [expr {[llength $missing] == 0}] \
  "[join $counts {, }] instances; [llength $missing] not found [lrange $missing 0 4]"

set unlisted {}
set seam_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $seam_prefix* $name]} continue
  incr seam_cells
  if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne "PD_SEAM"} {
    lappend unlisted [regsub -all {\\(.)} $name {\1}]
  }
}
target "every seam cell in PD_SEAM" [expr {$seam_cells > 0 && [llength $unlisted] == 0}] \
  "$seam_cells cells named $seam_prefix*; [llength $unlisted] outside PD_SEAM [lrange $unlisted 0 4]"

# ISOLATION
set faults {}
set isolations [$block getIsolations]
foreach isolation $isolations {
  set name [$isolation getName]
  set domain [[$isolation getPowerDomain] getName]
  set signal [$isolation getIsolationSignal]
  set signal_net [$block findNet $signal]
  if {$signal_net eq "NULL"} { lappend faults "$name: no net $signal" }
  foreach option {-isolation_power_net -isolation_ground_net} {
    if {![dict exists $isolation_supplies $name $option]
        || [dict get $isolation_supplies $name $option] ni $supply_nets} {
      lappend faults "$name: $option not a supply net"
    }
  }
  if {![dict exists $isolation_instances $name]} {
    lappend faults "$name: no clamp instances"
    continue
  }
  foreach pair [dict get $isolation_instances $name] {
    lassign $pair cell pin
    set inst [find_inst $cell]
    if {$inst eq "NULL"} {
      lappend faults "$name: no instance $cell"
      continue
    }
    if {[dict exists $domain_of [$inst getName]] && [dict get $domain_of [$inst getName]] eq $domain} {
      lappend faults "$name: clamp $cell inside $domain"
    }
    set data [$inst findITerm $pin]
    set enable [$inst findITerm B]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      lappend faults "$name: $cell has no connected pin $pin"
      continue
    }
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [buffer_root_net [$enable getNet]] ne $signal_net} {
      lappend faults "$name: $cell not enabled by $signal"
    }
    set driver ""
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {![dict exists $domain_of $driver] || [dict get $domain_of $driver] ne $domain} {
      lappend faults "$name: $cell/$pin not driven from $domain"
    }
  }
}
set clamp_count 0
foreach isolation [dict values $isolation_instances] {
  incr clamp_count [llength $isolation]
}
target "isolation signal, supplies and clamps" [expr {[llength $isolations] > 0 && [llength $faults] == 0}] \
  "[llength $isolations] strategies, $clamp_count clamps [lrange $faults 0 4]"

if {$misses > 0} {
  error "$misses UPF targets missed"
}
puts "UPF $upf applies to $netlist."
