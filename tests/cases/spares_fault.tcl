read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# SPARE IN THE OTHER DOMAIN
# The first always-on spare moves to the middle of the seam region, keeping its always-on supply and group.
if {$::env(SPARES_FAULT) eq "domain"} {
  set inst [$block findInst spare_aon_c00_0]
  set region [lindex [[[$block findGroup seam] getRegion] getBoundaries] 0]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {([$region xMin] + [$region xMax]) / 2}] [$region yMin]
  puts "[$inst getName] moved into the seam region"
}

# OPEN SPARE INPUT
# The scan data pin of the first always-on spare flop leaves its tie net.
if {$::env(SPARES_FAULT) eq "open"} {
  set inst [$block findInst spare_aon_c00_0]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm SI]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  puts "[$inst getName]/SI left open"
}
write_db $::env(SPARES_FAULT_DB)
