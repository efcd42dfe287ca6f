# Store queue floorplan

source [file join [file dirname [info script]] setup.tcl]
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

# Read the netlist
read_flow_libraries ss
read_verilog $synth_netlist
link_design $design_name

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d instances, cells %.0f um2, %d macros %.0f um2" \
  [llength [$block getInsts]] $cell_area [llength $macros] $macro_area]

# Fix the 2:1 core sized from the frozen netlist at 50% utilization, and stop on
# a netlist that no longer fits it at a workable density
set row_height 0.27
set site_width 0.054
set core_width 181.44
set core_height 90.72
set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
if {$utilization < 0.40 || $utilization > 0.60} {
  utl::error FLW 60 [format "netlist fills %.1f%% of the fixed %.2f x %.2f um core, outside 40%% to 60%%" \
    [expr {100.0 * $utilization}] $core_width $core_height]
}
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $make_tracks_setup
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# Sort register file macros by bank, way and name
set bank_macros(0) {}
set bank_macros(1) {}
set order_macros {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend order_macros $inst
  } elseif {$master eq "fakeregfile_32x46"
            && [regexp {bank[^0-9/]{0,3}([01])} $name -> bank]
            && [regexp {way[^0-9/]{0,3}([0-2])} $name -> way]} {
    lappend bank_macros($bank) [list $way $name $inst]
  } else {
    utl::error FLW 1 "macro $name ($master) has no bank and way in its name"
  }
}
if {[llength $bank_macros(0)] != 9 || [llength $bank_macros(1)] != 9 || [llength $order_macros] != 1} {
  utl::error FLW 2 "expected nine macros in each bank and one order macro"
}

# Leave room for about five hold buffers per macro input in front of each
# pin edge, at 60% density over the height of a macro
set bank_master [[lindex $bank_macros(0) 0 2] getMaster]
set macro_width [expr {double([$bank_master getWidth]) / $dbu}]
set macro_height [expr {double([$bank_master getHeight]) / $dbu}]
set macro_inputs 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} {
    incr macro_inputs
  }
}
set buffer_master [[ord::get_db] findMaster $hold_buffer_cell]
set hold_buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
set channel [expr {$macro_inputs * 5 * $hold_buffer_area / $macro_height / 0.6}]
set channel [expr {ceil($channel / $site_width) * $site_width}]
set halo 1.08
puts [format "floorplan: %d inputs per macro, pin channel %.2f um, halo %.2f um" $macro_inputs $channel $halo]

# Keep the bottom edge of each macro on a multiple of the M4 pitch, so that
# its M4 pins land on the routing tracks
set pin_pitch 0.048

# Place bank 0 in the north-west mirrored, bank 1 in the north-east, pins toward the centre
set column_pitch [expr {$macro_width + $channel + $halo}]
foreach bank {0 1} {
  array unset rows
  foreach entry [lsort -dictionary -index 1 $bank_macros($bank)] {
    lassign $entry way name inst
    set row [incr rows($way)]
    if {$bank == 0} {
      set x [expr {$core_left + ceil($way * $column_pitch / $site_width) * $site_width}]
      set orient MY
    } else {
      set x [expr {$core_right - ceil(($macro_width + $way * $column_pitch) / $site_width) * $site_width}]
      set orient R0
    }
    set y [expr {floor(($core_top - $row * $macro_height) / $pin_pitch) * $pin_pitch}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# Place the drain order macro at the north centre
set order_inst [lindex $order_macros 0]
set order_width [expr {double([[$order_inst getMaster] getWidth]) / $dbu}]
set order_height [expr {double([[$order_inst getMaster] getHeight]) / $dbu}]
set order_x [expr {round(($core_left + $core_right - $order_width) / 2.0 / $site_width) * $site_width}]
set order_y [expr {floor(($core_top - $order_height) / $pin_pitch) * $pin_pitch}]
$order_inst setOrient R0
$order_inst setLocation [expr {round($order_x * $dbu)}] [expr {round($order_y * $dbu)}]

# Mark every macro's halo
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Keep global placement out of the pin channels. Soft blockages would do it,
# but the global placer counts them whole against every region's capacity,
# so the channels are empty fences, removed again before repair.
set channel_index 0
foreach inst $macros {
  set box [$inst getBBox]
  set channel_dbu [expr {round(($channel + $halo) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {$x1 + $channel_dbu}]
  } else {
    set x2 [$box xMin]
    set x1 [expr {$x2 - $channel_dbu}]
  }
  set region [odb::dbRegion_create $block pin_channel_$channel_index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 [$box yMin] $x2 [$box yMax]
  incr channel_index
}

# Read the pin order and sort ports by edge
set south_pins {}
set pin_file [open [file join [file dirname [info script]] south_pins.txt]]
foreach line [split [read $pin_file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend south_pins $line
  }
}
close $pin_file

set north_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match "rob_*" $name]} {
    lappend east_pins $name
  } elseif {[regexp {^(reg_|scan_|clk$|rst_n$)} $name]} {
    lappend north_pins $name
  } elseif {[lsearch -exact $south_pins $name] < 0} {
    utl::error FLW 3 "port $name has no edge"
  }
}
foreach name $south_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 4 "south pin $name is not a port of the netlist"
  }
}

# Find the port and result registers of the south edge, through up to
# three buffers or inverters
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend flops $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL" && $next ne "NULL" && $next ne $net} {
          lappend flops {*}[port_flops $next [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

set port_registers {}
foreach name $south_pins {
  lappend port_registers {*}[port_flops [[$block findBTerm $name] getNet] 3]
}
set port_registers [lsort -unique $port_registers]
foreach inst $port_registers {
  set is_port_register($inst) 1
}

# Group the level-one array and both search units
set level_one_patterns {u_level_one* gen_search*}
set level_one_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [info exists is_port_register($inst)]} {
    continue
  }
  foreach pattern $level_one_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend level_one_cells $inst
      break
    }
  }
}

# Size the port strip for the registers after the scan swap, at 50% density.
set port_area 0.0
foreach inst $port_registers {
  set master [$inst getMaster]
  set port_area [expr {$port_area + 1.25 * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set strip_rows [expr {max(8, int(ceil($port_area / 0.5 / $core_width / $row_height)))}]
set strip_top [expr {$core_bottom + $strip_rows * $row_height}]

# Read the level-one depth of the synthesis, else the RTL default
set depth ""
if {[info exists ::env(L1_DEPTH)] && $::env(L1_DEPTH) ne ""} {
  set depth $::env(L1_DEPTH)
} elseif {[file exists $build_dir/synth/l1_depth.txt]} {
  set depth_file [open $build_dir/synth/l1_depth.txt]
  set depth [string trim [read $depth_file]]
  close $depth_file
}
if {$depth eq ""} {
  set rtl_file [open $project_root/rtl/store_queue.sv]
  set rtl_text [read $rtl_file]
  close $rtl_file
  if {![regexp {parameter\s+int\s+L1_DEPTH\s*=\s*(\d+)} $rtl_text -> depth]} {
    utl::error FLW 5 "no L1_DEPTH default in rtl/store_queue.sv"
  }
}

# Widen the level-one region beyond depth 24 by 30 um for every eight entries
set region_width [expr {90.0 + max(0, $depth - 24) * 30.0 / 8}]

# Widen it further where its cells would fill more than 45% after the scan swap
# The region stays below the core's average density, to leave room for the wait-on-store
# logic of stepping B0 and to spread the router's work in the densest logic.
set region_top [expr {$core_bottom + round($core_height / 2.0 / $row_height) * $row_height}]
set level_one_area 0.0
foreach inst $level_one_cells {
  set master [$inst getMaster]
  set level_one_area [expr {$level_one_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set needed_width [expr {1.1 * $level_one_area / 0.45 / ($region_top - $strip_top)}]
if {$needed_width > $region_width} {
  puts [format "floorplan: level-one region widened from %.1f to %.1f um for %.0f um2 of cells" \
    $region_width $needed_width $level_one_area]
  set region_width [expr {min($needed_width, $core_width)}]
}
set region_width [expr {round($region_width / $site_width) * $site_width}]
set region_left [expr {$core_left + round(($core_width - $region_width) / 2.0 / $site_width) * $site_width}]
set region_right [expr {$region_left + $region_width}]

proc make_region {name x1 y1 x2 y2 insts} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

make_region port_registers $core_left $core_bottom $core_right $strip_top $port_registers
make_region level_one $region_left $strip_top $region_right $region_top $level_one_cells
puts [format "floorplan: %d port registers in %d rows, %d level-one cells in %.1f x %.1f um at depth %d" \
  [llength $port_registers] $strip_rows [llength $level_one_cells] \
  $region_width [expr {$region_top - $strip_top}] $depth]

# Collect the combinational cells behind a set of registers, up to the
# registers and macros that feed them
proc register_cone {registers} {
  set cone [dict create]
  set frontier $registers
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"
            || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[[$other getMTerm] getIoType] ne "OUTPUT" || [[$driver getMaster] isBlock]
              || [is_flop $driver] || [dict exists $cone $driver]} {
            continue
          }
          dict set cone $driver 1
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return [dict keys $cone]
}

# Keep each bank's compare logic and result registers beside the pin edges of
# its macros, above the level-one region. Left to the placer, bank 0's result registers went 120 um east
# of their macros, toward the south pins of the level-two answer.
set bank_top [expr {$margin + $core_height}]
foreach bank {0 1} {
  set bottom $bank_top
  set edge ""
  foreach entry $bank_macros($bank) {
    set box [[lindex $entry 2] getBBox]
    set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
    if {$bank == 0} {
      set x [expr {[$box xMax] / double($dbu) + $channel + $halo}]
      set edge [expr {$edge eq "" ? $x : max($edge, $x)}]
    } else {
      set x [expr {[$box xMin] / double($dbu) - $channel - $halo}]
      set edge [expr {$edge eq "" ? $x : min($edge, $x)}]
    }
  }
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_flop $inst]} {
      continue
    }
    if {([regexp {^u_probe\.result_data\\?\[(\d+)\\?\]} $name -> bit] && $bit / 64 == $bank)
        || ([regexp {^u_probe\.result_status\\?\[(\d+)\\?\]} $name -> bit] && $bit / 2 == $bank)
        || [regexp "^u_probe\\.gen_compare\\\\?\\\[$bank\\\\?\\\]\\.read_" $name]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] < 66} {
    utl::error FLW 61 "found [llength $registers] result and read registers of bank $bank, expected at least 66"
  }
  set bottom [expr {max($bottom, $region_top)}]
  set probe_cells [concat $registers [register_cone $registers]]
  set probe_area 0.0
  foreach inst $probe_cells {
    set master [$inst getMaster]
    set probe_area [expr {$probe_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # Size the region at 40% density after the scan swap, over the macros' height
  set probe_width [expr {max(6.0, 1.25 * $probe_area / 0.4 / ($bank_top - $bottom))}]
  set probe_width [expr {ceil($probe_width / $site_width) * $site_width}]
  if {$bank == 0} {
    set x1 [expr {ceil($edge / $site_width) * $site_width}]
    set x2 [expr {$x1 + $probe_width}]
  } else {
    set x2 [expr {floor($edge / $site_width) * $site_width}]
    set x1 [expr {$x2 - $probe_width}]
  }
  make_region probe_$bank $x1 $bottom $x2 $bank_top $probe_cells
  puts [format "floorplan: bank %d compare, %d cells of %.0f um2 in %.1f x %.1f um at x %.1f" \
    $bank [llength $probe_cells] $probe_area $probe_width [expr {$bank_top - $bottom}] $x1]
}

# Insert tap cells
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins on the pin layers' tracks
set vertical_pitch 0.048
set vertical_offset 0.012
set horizontal_pitch 0.048
set horizontal_offset 0.012
set pin_length 0.192

set step [expr {($core_width - 2.0) / [llength $south_pins]}]
set index 0
foreach name $south_pins {
  set x [expr {$core_left + 1.0 + ($index + 0.5) * $step}]
  set x [expr {round(($x - $vertical_offset) / $vertical_pitch) * $vertical_pitch + $vertical_offset}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  incr index
}

set bank0_right [expr {$core_left + 3 * $column_pitch}]
set bank1_left [expr {$core_right - 3 * $column_pitch}]
set order_left [expr {$order_x - $halo - $channel}]
set order_right [expr {$order_x + $order_width + $halo}]
set north_span [expr {($order_left - $bank0_right) + ($bank1_left - $order_right) - 4.0}]
set step [expr {$north_span / [llength $north_pins]}]
set index 0
foreach name [lsort -dictionary $north_pins] {
  set x [expr {$bank0_right + 1.0 + ($index + 0.5) * $step}]
  if {$x > $order_left - 1.0} {
    set x [expr {$x + ($order_right - $order_left) + 2.0}]
  }
  set x [expr {round(($x - $vertical_offset) / $vertical_pitch) * $vertical_pitch + $vertical_offset}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  incr index
}

set east_low [expr {$core_bottom + $core_height * 0.15}]
set east_high [expr {$core_bottom + $core_height * 0.45}]
set step [expr {($east_high - $east_low) / [llength $east_pins]}]
set index 0
foreach name [lsort -dictionary $east_pins] {
  set y [expr {$east_low + ($index + 0.5) * $step}]
  set y [expr {round(($y - $horizontal_offset) / $horizontal_pitch) * $horizontal_pitch + $horizontal_offset}]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
  incr index
}
puts "floorplan: [llength $south_pins] south, [llength $north_pins] north, [llength $east_pins] east pins placed"

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Write the database
write_db $stage_dir/store_queue.odb
write_def $stage_dir/store_queue.def
puts "floorplan: written $stage_dir/store_queue.odb"
