# Store queue finishing

source [file join [file dirname [info script]] setup.tcl]
set stage_dir $build_dir/final
file mkdir $stage_dir
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]

# Read the routed design at the slow and fast corners, from the post-route repair or,
# with FINAL_INPUT=route, from the detailed route
set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "eco"}]
if {$final_input ni {route eco}} {
  utl::error FLW 62 "FINAL_INPUT must be route or eco, not '$final_input'"
}
define_corners ss ff
foreach corner {ss ff} {
  foreach file [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/$final_input/store_queue.odb
puts "final: reading $build_dir/$final_input/store_queue.odb"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the rows
# Decap cells carry M1 shapes that the routes did not avoid, so only plain
# fillers go in after routing.
set start [clock seconds]
filler_placement [lsearch -all -inline $fill_cells FILLER*]
check_placement -verbose
global_connect
puts "final: filler placement took [expr {[clock seconds] - $start}] s"

# Rename nets that share an instance's name
# A parasitics reader takes such a net's inner node NET:N for a pin of the
# instance, and leaves the net unannotated.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "final: net $name renamed ${name}_net, apart from the instance"
  }
}

# Write the database, the DEF and the netlist
# Extraction drops the router's patches, so the database is written first.
write_db $stage_dir/store_queue.odb
write_def $stage_dir/store_queue.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $stage_dir/store_queue.v
puts "final: written $stage_dir/store_queue.odb, .def and .v"

# Extract the wires with the platform's rules
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/store_queue.spef
puts "final: extraction took [expr {[clock seconds] - $start}] s"

# Read the constraints with the tree built, then the parasitics at each corner
set ::clock_tree_built 1
read_sdc $sdc
source $rc_setup
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/store_queue.spef
}

# Report timing
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/hold_ff.rpt
report_clock_skew -setup -digits 1 > $stage_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# Estimate the static drop on each supply
# The platform gives M8 and M9 no resistance, so they take the values of the
# extraction rules, without which the grid analysis stops (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set ir_drop {}
foreach {net voltage} {VDD 0.63 VSS 0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  utl::teeStringBegin
  analyze_power_grid -net $net -corner ss -error_file $stage_dir/ir_$net.rpt
  set report [utl::teeStringEnd]
  set found 0
  foreach line [split $report "\n"] {
    if {[regexp {Worstcase IR drop:\s*(\S+)} $line -> drop]} {
      lappend ir_drop $net $drop
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 70 "no worst-case drop in the grid analysis of $net"
  }
}

# Write the summary
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set summary [open $stage_dir/summary.txt w]
puts $summary [format "cells %d" $cell_count]
puts $summary [format "fill_cells %d" $fill_count]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach corner {ss ff} {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  puts $summary [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
}
foreach {net drop} $ir_drop {
  puts $summary [format "ir_drop_%s %s" $net $drop]
}
close $summary
set summary [open $stage_dir/summary.txt]
foreach line [split [string trim [read $summary]] "\n"] {
  puts "final: $line"
}
close $summary
