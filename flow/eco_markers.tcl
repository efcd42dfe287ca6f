# Store queue ECO marker repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Read the routed database and its router report
read_db $::env(ODB)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# Free the nets that the markers name, and route them again
# With no marker report (DRC empty), route the nets that have no wires, as a
# session that stopped on a pin without access point left them: they are
# routed globally first, around the other nets' wires, as the B0 ECO routes.
if {$::env(DRC) eq ""} {
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  puts "eco_markers: [llength $unrouted] nets without wires to route"
  if {[llength $unrouted] == 0} {
    puts "check: FAIL no net without wires in $::env(ODB)"
    exit 1
  }
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file [file rootname $::env(OUT)]_congestion.rpt
} else {
  set freed [marker_nets $block $::env(DRC)]
  set removed [destroy_wires $freed]
  puts "eco_markers: [llength $freed] nets named by the markers of $::env(DRC), $removed wires removed"
  if {$removed == 0} {
    puts "check: FAIL no wire to remove for the markers of $::env(DRC)"
    exit 1
  }
}
set markers [route_incremental $::env(REPORT) eco_markers 10 [file rootname $::env(OUT)]_access.odb]
write_db $::env(OUT)
puts "eco_markers: written $::env(OUT)"
if {$markers > 0} {
  exit 3
}
