# Scan shift netlist

read_db $::env(ODB)
set block [ord::get_db_block]

# Apply a bad-input case
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "scan: applying $::env(CASE)"
  source $::env(CASE)
}

# Leave out taps, fillers and decaps, which have no function
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_masters $::env(NETLIST)
puts "scan: wrote $::env(NETLIST) with [llength [$block getInsts]] instances"
