# Store queue ECO marker repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Read the routed database and its router report
read_db $::env(ODB)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# Free the nets that the markers name, and route them again
set freed [marker_nets $block $::env(DRC)]
set removed [destroy_wires $freed]
puts "eco_markers: [llength $freed] nets named by the markers of $::env(DRC), $removed wires removed"
if {$removed == 0} {
  puts "check: FAIL no wire to remove for the markers of $::env(DRC)"
  exit 1
}
set markers [route_incremental $::env(REPORT) eco_markers 10]
write_db $::env(OUT)
puts "eco_markers: written $::env(OUT)"
if {$markers > 0} {
  exit 3
}
