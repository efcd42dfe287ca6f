# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
set stage_dir $build_dir/scan
file mkdir $stage_dir

# Read the floorplan
read_db $build_dir/floorplan/store_queue.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "port scan_en drives no net"
}

# Replace each flop by its scan twin under the same name. DFFHQN and SDFH
# both capture D and drive QN, so the functional polarity is kept. The twin
# has two more pins, which swapMaster refuses, so the instance is rebuilt.
set swapped 0
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    regsub {\\?\[[0-9]+\\?\](_reg)?$} $name {\1} register
    dict lappend tie_groups $register $flop
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 21 "[$inst getName] ($master_name) has no scan twin"
  }
}

# Tie scan inputs low, one tie cell for every register of up to 64 bits
lassign $tie_low_cell tie_master_name tie_pin
set tie_master [$db findMaster $tie_master_name]
set ties 0
dict for {register flops} $tie_groups {
  for {set first 0} {$first < [llength $flops]} {incr first 64} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
    set net [odb::dbNet_create $block scan_tie_net_$ties]
    [$tie findITerm $tie_pin] connect $net
    foreach flop [lrange $flops $first [expr {$first + 63}]] {
      [$flop findITerm SI] connect $net
    }
    incr ties
  }
}
global_connect
puts "scan: $swapped flops swapped, $ties tie cells on the scan inputs"

# Write the database
write_db $stage_dir/store_queue.odb
write_def $stage_dir/store_queue.def
puts "scan: written $stage_dir/store_queue.odb"
