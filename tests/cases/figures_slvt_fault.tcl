read_db $::env(FIGURES_DB)
set db [ord::get_db]

# EVERY GATE TO SLVT
# Gates of the LVT and RVT libraries take their SLVT twins, which have the same footprint and pins.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(AND|AO|NAND|NOR|OA|OR|XNOR|XOR)} $name] || ![regexp {^(.*_)(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "Gates swapped to SLVT: $swapped"
write_db $::env(FIGURES_FAULT_DB)
