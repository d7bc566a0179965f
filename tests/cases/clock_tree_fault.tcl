read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# SEAM CLOCK TREE REMOVED
# Every buffer of the clk_seam tree goes, and its sinks hang on the clock pin's own net.
set root [[$block findBTerm clk_seam] getNet]
set nets [list $root]
set buffers {}
set loads {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    set next [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    # Dummy loads of the tree builder drive nothing and stay as loads.
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] || $next eq "NULL"} {
      lappend loads $iterm
      continue
    }
    if {[regexp {INV} $master]} {
      error "[$inst getName] inverts the clock"
    }
    lappend buffers $inst
    lappend nets $next
  }
}
if {[llength $buffers] == 0} {
  error "clk_seam has no tree to remove"
}
foreach iterm $loads {
  if {[$iterm getNet] ne $root} {
    $iterm disconnect
    $iterm connect $root
  }
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "clk_seam tree removed: [llength $buffers] buffers, [llength $loads] loads moved to the clock pin's net"
write_db $::env(CLOCK_FAULT_DB)
