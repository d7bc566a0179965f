# Planted fault for the loop path report: every commit register of the tracker (u_tracker.core_q) moves 150 um
# along the die, away from the logic that feeds it, in a copy of the database. The report must then miss its
# 60 um bound. The copy is not legalized; only the report reads it.
read_db $::env(LOOP_DB)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_tracker.core_q*} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set shift [ord::microns_to_dbu 150.0]
  $inst setLocation [expr {$x < [ord::microns_to_dbu 200.0] ? $x + $shift : $x - $shift}] $y
  incr moved
}
if {$moved == 0} {
  error "no commit register to move"
}
puts "Commit registers moved: $moved"
write_db $::env(LOOP_FAULT_DB)
