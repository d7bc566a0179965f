read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# SPARE IN THE OTHER DOMAIN
# The first always-on spare moves to the middle of the seam region, keeping its always-on supply and group. Each
# fault gives the cell back its FIRM and don't-touch marks, so that the check misses on the fault alone.
if {$::env(SPARES_FAULT) eq "domain"} {
  set inst [$block findInst spare_aon_c00_0]
  set region [lindex [[[$block findGroup seam] getRegion] getBoundaries] 0]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {([$region xMin] + [$region xMax]) / 2}] [$region yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  puts "[$inst getName] moved into the seam region"
}

# OPEN SPARE INPUT
# The scan data pin of the first always-on spare flop leaves its tie net.
if {$::env(SPARES_FAULT) eq "open"} {
  set inst [$block findInst spare_aon_c00_0]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
  puts "[$inst getName]/SI left open"
}
write_db $::env(SPARES_FAULT_DB)
