source flow/lib/stage.tcl
source flow/lib/domains.tcl
source flow/eco_lib.tcl

# DETAILED ROUTE OF THE ECO
# Reads the database that flow/eco_apply.tcl placed and globally routed. The router routes again the nets that lost
# their wires there and keeps every other wire.
# On a routed database the router can stop with DRT-1231 (a pin without an access point) in a later pass, on a net
# that the ECO did not touch: run 23's repair route stopped so in its third pass, 84 minutes in, on
# u_balancer.ent_grid_q[337]/D, whose cell and neighbours had not changed; the router's pin access, run alone on
# the routed database before the repair, gave every pin an access point. The make recipe then lists the pin in
# eco_no_access.txt and runs this session again; each listed pin's net loses its wires here, so that the router
# routes it from its guides.
read_db $build_dir/eco_placed.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set needed_file [open $build_dir/eco_route_needed]
set needed [string trim [read $needed_file]]
close $needed_file
if {$needed ni {0 1}} {
  error "eco_route_needed holds '$needed', not 0 or 1"
}

if {$needed} {
  set unwired 0
  set listed 0
  if {[file exists $build_dir/eco_no_access.txt]} {
    set list_file [open $build_dir/eco_no_access.txt]
    foreach pin [split [string trim [read $list_file]] \n] {
      if {$pin eq ""} continue
      incr listed
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_no_access.txt names $pin, which is no connected pin of the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
      puts "Pin without access point in an earlier attempt: $pin, net [$net getName]"
    }
    close $list_file
  }
  puts "Nets unwired for pins without access point: $unwired of $listed listed pins"
  write_def $build_dir/eco_unrouted.def

  set_thread_count 12
  detailed_route -output_drc $build_dir/eco_route_drc.rpt -droute_end_iter 20 -drc_report_iter_step 1 -verbose 1
  write_def $build_dir/eco_router.def
  exec python3 flow/route_patches.py $build_dir/eco_unrouted.def $build_dir/eco_router.def \
    $build_dir/eco_patches.txt >@ stdout
  puts "Patches written back to kept nets: [restore_patches $build_dir/eco_patches.txt]"
  puts "Router markers after the ECO route: [count_route_markers $build_dir/eco_route_drc.rpt]"
}
save_stage eco_routed
