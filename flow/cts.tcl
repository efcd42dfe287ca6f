# Store queue clock tree

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set stage_dir $build_dir/cts
file mkdir $stage_dir
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]

set macro_clock_pins {rclk wclk}

proc is_flop_clock {iterm} {
  return [expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Count the clock buffers and gates between a clock pin and its port, and name the port
proc clock_depth {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {-1 ""}
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list $depth [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {-1 ""}
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return {-1 ""}
    }
    set net [$input getNet]
  }
  return {-1 ""}
}

# Check that every macro clock pin sits at the depth of the register leaves
proc check_macro_clocks {} {
  global macro_clock_pins
  set block [ord::get_db_block]
  set flop_depths {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [clock_depth [$inst findITerm CLK]] depth port
      if {$depth > 0} {
        dict set flop_depths $port $depth 1
      }
    }
  }
  if {[dict size $flop_depths] == 0} {
    puts "check: FAIL no register is clocked through a tree"
    return 1
  }
  set failures 0
  set pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $macro_clock_pins {
      incr pins
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        puts "check: FAIL [$inst getName]/$pin is unconnected"
        incr failures
        continue
      }
      lassign [clock_depth $iterm] depth port
      set depths {}
      if {[dict exists $flop_depths $port]} {
        set depths [lsort -integer [dict keys [dict get $flop_depths $port]]]
      }
      if {[llength $depths] == 0 || $depth < [lindex $depths 0] || $depth > [lindex $depths end]} {
        puts "check: FAIL [$inst getName]/$pin is $depth buffers from '$port', its registers at depths $depths"
        incr failures
      }
    }
  }
  dict for {port depths} $flop_depths {
    puts "check: registers of '$port' at depths [lsort -integer [dict keys $depths]]"
  }
  puts "check: $pins macro clock pins checked"
  return $failures
}

# List the buffers that drive register clock pins, with their registers
proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      if {[is_flop_clock $iterm]} {
        lappend registers $iterm
      } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {[llength $registers] > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves [list $driver $registers]
    }
  }
  return $leaves
}

# Measure the distance from a leaf's output to a register's clock pin, in um
proc leaf_distance {driver iterm} {
  lassign [[$driver findITerm Y] getAvgXY] found x y
  lassign [$iterm getAvgXY] found register_x register_y
  return [expr {(abs($register_x - $x) + abs($register_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Measure how far a leaf lies outside the box of its registers, in um
proc leaf_outside {driver registers} {
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  lassign [[$driver findITerm Y] getAvgXY] found x y
  set outside [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])
    + max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  return [expr {$outside / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Check that every leaf stands among its registers and reaches them all
# The routed leaves that missed the clock slew limit at TT lay 17 to 47 um outside their
# registers' box.
set leaf_outside_limit 15.0
set register_reach_limit 35.0
proc check_register_leaves {} {
  global leaf_outside_limit register_reach_limit
  set failures 0
  set worst_outside 0.0
  set worst_reach 0.0
  set pins 0
  set leaves [register_leaves]
  foreach leaf $leaves {
    lassign $leaf driver registers
    set outside [leaf_outside $driver $registers]
    set worst_outside [expr {max($worst_outside, $outside)}]
    if {$outside > $leaf_outside_limit} {
      puts [format "check: FAIL leaf %s lies %.1f um outside its registers' box" [$driver getName] $outside]
      incr failures
    }
    foreach iterm $registers {
      incr pins
      set distance [leaf_distance $driver $iterm]
      set worst_reach [expr {max($worst_reach, $distance)}]
      if {$distance > $register_reach_limit} {
        puts [format "check: FAIL %s/CLK is %.1f um from its leaf %s" [[$iterm getInst] getName] \
          $distance [$driver getName]]
        incr failures
      }
    }
  }
  puts [format "check: %d leaves at most %.1f um outside their registers' box, limit %.1f um" \
    [llength $leaves] $worst_outside $leaf_outside_limit]
  puts [format "check: %d register clock pins at most %.1f um from their leaves, limit %.1f um" \
    $pins $worst_reach $register_reach_limit]
  return $failures
}

# Rerun the check on a written database, after a case has changed it
if {$stage eq "cts_check"} {
  read_db $::env(ODB)
  if {[info exists ::env(CASE)]} {
    puts "check: applying $::env(CASE)"
    source $::env(CASE)
  }
  set failures [expr {[check_macro_clocks] + [check_register_leaves]}]
  if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
  }
  puts "check: all macro clock checks passed"
  exit 0
}

# Read the stitched design at the slow and fast corners
define_corners ss ff
foreach corner {ss ff} {
  foreach file [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/stitch/store_queue.odb
read_sdc $sdc
source $rc_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Estimate clock wires on M5, which the tree uses, not the platform's mean
set_wire_rc -clock -layer M5

# Take the macro clock pins off the clock net, so the tree builder gives
# them no separate macro tree, which it would balance apart from the flops
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the clock net"

# Build the tree without non-default rules
# The tree gives every root net double spacing by default. The level-one gated
# clocks' roots then run through the densest rows, and their markers took the
# detailed router's last seven passes in run 08.
set start [clock seconds]
set clock_buffers [list BUFx12_ASAP7_75t_$vt_primary BUFx16f_ASAP7_75t_$vt_primary]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_$vt_primary -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# Regroup the registers of each tree level among its leaves
# The tree splits the registers of a clock between its two branches at every level, at most
# 60% to a side, so a gated group whose registers are spread unevenly gets leaves beside their
# parents, up to 50 um from their own registers, and such leaf nets, once routed, miss the clock
# slew limit at TT by far more than a faster leaf driver can make up. Each register further than
# 15 um from its leaf is therefore handed to the nearest leaf of the same tree and level, which
# share their parents' delay, and each leaf so changed, or lying outside its registers' box,
# moves to their centroid. No leaf takes more registers than the largest of its level had.
proc tree_level {driver} {
  set net [[$driver findITerm A] getNet]
  for {set depth 1} {$depth < 64} {incr depth} {
    set parent ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
      return [list [$net getName] $depth]
    }
    set net [[$parent findITerm A] getNet]
  }
  return [list "" 0]
}

proc move_to_registers {driver} {
  set xs {}
  set ys {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[is_flop_clock $iterm]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set master [$driver getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

set register_reach 15.0
set levels [dict create]
set level_sizes [dict create]
foreach leaf [register_leaves] {
  lassign $leaf driver registers
  set key [tree_level $driver]
  dict lappend levels $key $driver
  if {![dict exists $level_sizes $key] || [dict get $level_sizes $key] < [llength $registers]} {
    dict set level_sizes $key [llength $registers]
  }
}
set regrouped 0
set moved [dict create]
foreach leaf [register_leaves] {
  lassign $leaf driver registers
  if {[leaf_outside $driver $registers] > 10.0} {
    move_to_registers $driver
    dict set moved [$driver getName] 1
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach leaf [register_leaves] {
    lassign $leaf driver registers
    set key [tree_level $driver]
    foreach iterm $registers {
      set distance [leaf_distance $driver $iterm]
      if {$distance <= $register_reach} {
        continue
      }
      set best ""
      set best_distance [expr {$distance - 5.0}]
      foreach other [dict get $levels $key] {
        set other_net [[$other findITerm Y] getNet]
        set size 0
        foreach pin [$other_net getITerms] {
          incr size [is_flop_clock $pin]
        }
        set other_distance [leaf_distance $other $iterm]
        if {$other ne $driver && $other_distance < $best_distance && $size < [dict get $level_sizes $key]} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        dict set moved [$driver getName] 1
        dict set moved [$best getName] 1
        incr regrouped
      }
    }
  }
  foreach name [dict keys $moved] {
    set driver [$block findInst $name]
    set registers 0
    foreach pin [[[$driver findITerm Y] getNet] getITerms] {
      incr registers [is_flop_clock $pin]
    }
    if {$registers > 0} {
      move_to_registers $driver
    }
  }
}

# Remove the leaves left without registers
set removed 0
foreach name [dict keys $moved] {
  set driver [$block findInst $name]
  set net [[$driver findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "cts: $regrouped registers handed to nearer leaves, [dict size $moved] leaves moved to their registers, $removed left empty and removed"

# Find the clock port behind a net, through buffers and inverters alone
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          return ""
        }
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getIoType] eq "INPUT" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
            set input [$other getNet]
          }
        }
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# Give each macro a leaf buffer of its own, driven from the parent of the
# nearest register leaf of its clock, so its pins sit at the depth of the flops
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[is_flop_clock $iterm]} {
      incr flops
    } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$flops > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lassign [$driver getLocation] x y
    lappend leaves [list $driver $x $y [ungated_root $net]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set macro_leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set first_pin [$inst findITerm [lindex $macro_clock_pins 0]]
  set box [$first_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [ungated_root [lindex [lsearch -inline -index 0 $macro_pins $first_pin] 1]]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver x y source
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$source eq $root && ($best eq "" || $distance < $best_distance)} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 50 "no register leaf of '$root' for [$inst getName]"
  }

  lappend macro_leaves [list $inst $best $pin_x $pin_y [expr {$best_distance / double($dbu)}]]
}

# Give the macros beside each register subtree one branch buffer, driven from
# the net one level above the subtree's parent, so that the branch and macro
# buffers stand at the depth of the parent and leaf buffers. Hung straight on the
# subtree's net, nine macro buffers up to 40 um away slowed every leaf under it by
# 80 ps at global route. The 50 fF of a macro's two clock pins keep it about
# 30 ps behind the flops' mean at SS whether the branch hangs on the parent net
# (434 against 403 ps) or one level above it (429 against 400 ps). Two levels up,
# the macros came 14 ps earlier, but the branch buffers on those nets slowed the
# port registers by 11 ps and widened their spread to 29 ps of the 30 allowed.
set macro_tap_levels 1
set branches {}
foreach entry $macro_leaves {
  lassign $entry inst leaf
  set parent_net [[$leaf findITerm A] getNet]
  dict lappend branches [$parent_net getName] $entry
}
set index 0
set branch_index 0
dict for {parent_name entries} $branches {
  set parent_net [$block findNet $parent_name]
  set parent ""
  foreach iterm [$parent_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq "" || [$parent findITerm A] eq "NULL"} {
    utl::error FLW 51 "no buffer drives $parent_name"
  }
  set tap_driver $parent
  for {set level 0} {$level < $macro_tap_levels} {incr level} {
    set tap_net [[$tap_driver findITerm A] getNet]
    set tap_driver ""
    foreach iterm [$tap_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set tap_driver [$iterm getInst]
      }
    }
    if {$tap_driver eq "" || [$tap_driver findITerm A] eq "NULL"} {
      utl::error FLW 52 "no buffer drives [$tap_net getName], $level levels above $parent_name"
    }
  }
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign $entry inst leaf pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set branch [odb::dbInst_create $block [$parent getMaster] macro_clock_branch_$branch_index]
  $branch setLocation [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $tap_net
  set branch_net [odb::dbNet_create $block macro_clock_branch_net_$branch_index]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  puts [format "cts: %s drives %d macro buffers beside %s, from the net of %s" [$branch getName] \
    [llength $entries] [$parent getName] [$tap_driver getName]]
  incr branch_index

  foreach entry $entries {
    lassign $entry inst best pin_x pin_y distance

    # Place the buffer in front of the pin edge, outside the halo
    set master [$best getMaster]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set macro_box [$inst getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMin] - round(1.6 * $dbu) - [$master getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + round(1.6 * $dbu)}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch_net
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $macro_clock_pins {
      [$inst findITerm $pin] connect $net
    }
    puts [format "cts: %s clocked by %s beside leaf %s, %.1f um away" [$inst getName] \
      [$buffer getName] [$best getName] $distance]
    incr index
  }
}

# Drop the old clock nets that the macro pins leave empty
foreach entry $macro_pins {
  set net [lindex $entry 1]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Read the constraints again, so port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
detailed_placement

# Repair setup at SS, then hold at FF. Setup is repaired with a margin, since the
# first layout lost about 90 ps of setup at SS from these estimates to the
# global routes (+2.4 ps after the tree, -88.9 ps before repair at global route).
set setup_margin_cts 40
set start [clock seconds]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin 10 -setup_margin $setup_margin_cts -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
puts "cts: repair_timing took [expr {[clock seconds] - $start}] s"

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $stage_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.rpt
report_clock_latency -digits 1 > $stage_dir/latency.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/hold_ff.rpt

# Write the summary
set summary [open $stage_dir/summary.txt w]
foreach clock {clk reg_clk} {
  foreach corner {ss ff} {
    puts $summary [format "insertion_%s_%s_ps %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
foreach corner {ss ff} {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  puts $summary [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
}
close $summary
set summary [open $stage_dir/summary.txt]
foreach line [split [string trim [read $summary]] "\n"] {
  puts "cts: $line"
}
close $summary
set skew [open $stage_dir/skew.rpt]
foreach line [split [read $skew] "\n"] {
  if {[regexp {^\S+ (setup|hold) skew} $line] || [regexp {^Clock } $line] || [regexp {skew$} $line]} {
    puts "cts: $line"
  }
}
close $skew

# Check and write the database
global_connect
set failures [expr {[check_macro_clocks] + [check_register_leaves]}]
if {$failures > 0} {
  write_db $stage_dir/store_queue.failed.odb
  puts "check: $failures failures, database written as store_queue.failed.odb"
  exit 1
}
puts "check: all macro clock checks passed"
write_db $stage_dir/store_queue.odb
puts "cts: written $stage_dir/store_queue.odb"
