# Swap every LVT cell for its SLVT twin

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_L $name]} {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} {
      error "case: no SLVT twin of $name"
    }
    $inst swapMaster $twin
    incr swapped
  }
}
puts "figures: $swapped LVT cells swapped for SLVT"
