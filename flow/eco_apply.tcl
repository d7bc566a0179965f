source flow/lib/stage.tcl
source flow/lib/domains.tcl

# ECO APPLY
# The swaps that flow/eco.tcl chose on extracted timing are made here on the routed database as the router left it,
# patches included, since extraction drops the patches from the database in memory. Each swap keeps the cell's
# footprint and pins, so no wire changes.
load_stage routed slow
puts "Instances and nets renamed for the SPEF reader: [plain_spef_names]"
set db [ord::get_db]
set block [ord::get_db_block]
set file [open $build_dir/eco_swaps.txt]
set swaps 0
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  # split keeps the backslashes of escaped brackets, which a list reading of the line would drop
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
puts "Swaps made on the routed database: $swaps"

check_supplies
check_placement -verbose
save_stage final
