# Stepping B0: repair of the change on its routed and extracted wires
#
# The change is placed and timed on estimates, and its new nets route longer
# than estimated. This stage times the routed change on its own extraction and
# sizes its cells, in rounds that each end with an incremental detailed route:
# - a new cell may take any drive strength and threshold voltage of its
#   function, since it is counted once as added; a flop keeps its master
#   unless it drives a pin over the slew limit, and then only while hold at FF,
#   which its scan link is timed for as well, still holds;
# - a cell of A0 may be resized where it drives a pin over the slew limit or
#   lies on the path of one of the worst endpoints, only in place (the larger
#   cell fits in the free sites beside it, as A0's placement is frozen), and
#   only while the cells added and resized stay within the 250 that the
#   specification allows;
# - the drivers of pins over the slew limit come first, worst slew first: a
#   new cell takes the size that leaves the fewest pins over the limit, and
#   A0's drivers over the limit get the budget before any setup repair; then,
#   while the budget allows, the one resize in place among A0's cells on the
#   worst paths that gains the most setup TNS is taken, and no setup resize may
#   leave more pins over the slew limit than before; no buffer is added, since
#   a trial buffer cannot be judged here (see below);
# - no cell is moved except new ones, and a swap that would break hold at FF
#   is taken back.
#
# Stages, each in an OpenROAD session of its own (STAGE):
#   b0_repair          rounds, marker repair and the report (ODB, OUT, A0, ROUNDS)
#   b0_repair_a0       A0's cells with their masters and places, read from A0's database
#   b0_repair_extract  extraction of a routed database
#   b0_repair_round    one round of sizing and incremental routing
#   b0_repair_report   the figures of the result

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "b0_repair"}]
set stage_dir $build_dir/b0/repair
file mkdir $stage_dir
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]
set cell_limit 250

# Rename nets that share an instance's name, as the final stage does
proc rename_nets {block} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
    }
  }
}

proc is_sequential {master} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]
}

proc is_scan_flop {master} {
  return [regexp {^SDFH} [$master getName]]
}

proc is_physical {master_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

# The database instance of a timing cell, and a name quoted for a pattern
proc db_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}
proc quoted {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# List A0's cells, one line each: name, master, x, y, orientation
if {$stage eq "b0_repair_a0"} {
  read_db $::env(A0)
  set file [open $::env(LIST) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_physical $master]} {
      continue
    }
    puts $file [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    incr count
  }
  close $file
  puts "b0_repair: $count cells of A0 listed from $::env(A0)"
  exit 0
}

# Extract the routed wires
if {$stage eq "b0_repair_extract"} {
  read_db $::env(ODB)
  rename_nets [ord::get_db_block]
  set start [clock seconds]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(SPEF)
  puts "b0_repair: extraction took [expr {[clock seconds] - $start}] s"
  exit 0
}

set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
proc print_lines {pattern log} {
  if {![catch {exec grep -E $pattern $log} lines]} {
    puts $lines
  }
}
proc run_apart {script log settings} {
  global openroad
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set status [catch {exec $openroad -no_init -exit -threads [ord::thread_count] $script >& $log}]
  set code 0
  if {$status} {
    set code [lindex $::errorCode 2]
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
      set code -1
    }
  }
  return $code
}

# Run the rounds, each in a session of its own
# A round exits 10 when nothing is left to repair or nothing more can be
# sized, and 3 when its detailed route left markers, which up to two sessions
# of marker repair then clear.
if {$stage eq "b0_repair"} {
  # run_apart sets ODB and OUT for the sessions that it starts, so they are read once here
  set start_time [clock seconds]
  set input_db $::env(ODB)
  set output_db $::env(OUT)
  set rounds [expr {[info exists ::env(ROUNDS)] && $::env(ROUNDS) ne "" ? $::env(ROUNDS) : 3}]
  set a0_list $stage_dir/a0_cells.txt
  if {[run_apart [info script] $stage_dir/a0.log [list STAGE b0_repair_a0 A0 $::env(A0) LIST $a0_list]] != 0} {
    puts "check: FAIL A0's cells could not be listed from $::env(A0), see $stage_dir/a0.log"
    exit 1
  }
  print_lines {^b0_repair:} $stage_dir/a0.log
  set current $input_db
  for {set round 1} {$round <= $rounds} {incr round} {
    set out $stage_dir/round$round.odb
    set log $stage_dir/round$round.log
    set code [run_apart [info script] $log [list STAGE b0_repair_round ODB $current OUT $out ROUND $round LIST $a0_list]]
    print_lines {^(b0_repair|eco_route|check):} $log
    if {$code == 10} {
      break
    }
    # A round that stopped on a pin without access point (exit 4) wrote its
    # database with the wires of those pins' nets removed, and a session of
    # its own routes them (flow/eco_route.tcl)
    set access [file rootname $out]_access.odb
    for {set attempt 1} {$code == 4 && $attempt <= 2} {incr attempt} {
      set out $stage_dir/round${round}_access$attempt.odb
      set log $stage_dir/round${round}_access$attempt.log
      set code [run_apart $project_root/flow/eco_markers.tcl $log \
        [list ODB $access DRC "" REPORT $stage_dir/drc.rpt OUT $out]]
      print_lines {^(eco_markers|eco_route|check):} $log
      set access [file rootname $out]_access.odb
    }
    if {$code != 0 && $code != 3} {
      puts "check: FAIL round $round stopped with exit $code, see $log"
      exit 1
    }
    for {set attempt 1} {$code == 3 && $attempt <= 2} {incr attempt} {
      set fixed $stage_dir/round${round}_markers$attempt.odb
      set log $stage_dir/round${round}_markers$attempt.log
      set code [run_apart $project_root/flow/eco_markers.tcl $log \
        [list ODB $out DRC $stage_dir/drc.rpt REPORT $stage_dir/drc.rpt OUT $fixed]]
      print_lines {^(eco_markers|eco_route|check):} $log
      if {$code != 0 && $code != 3} {
        puts "check: FAIL marker repair of round $round stopped with exit $code, see $log"
        exit 1
      }
      set out $fixed
    }
    if {$code == 3} {
      file copy -force $out $stage_dir/store_queue.failed.odb
      puts "check: FAIL detailed route markers left after round $round, database kept as store_queue.failed.odb"
      exit 1
    }
    set current $out
  }
  file copy -force $current $output_db
  puts "b0_repair: written $output_db from [file tail $current]"
  set code [run_apart [info script] $stage_dir/report.log [list STAGE b0_repair_report ODB $output_db LIST $a0_list]]
  print_lines {^(b0_repair|check):} $stage_dir/report.log
  foreach file [glob -nocomplain $stage_dir/round*.odb] {
    file delete $file
  }
  puts "b0_repair: took [expr {[clock seconds] - $start_time}] s"
  if {$code != 0} {
    puts "check: FAIL the report session stopped with exit $code"
    exit 1
  }
  exit 0
}

# Read the routed design at the slow and fast corners, with its extraction
define_corners ss ff
foreach corner {ss ff} {
  foreach file [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $file
  }
}
set input_db $::env(ODB)
read_db $input_db
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $sdc
read_calibrated_wire_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] eco_route.tcl]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets == 0 || ![grt::have_routes]} {
  puts "check: FAIL $input_db has $routed_nets routed nets or no route guides"
  exit 1
}
rename_nets $block
set spef $stage_dir/[file rootname [file tail $input_db]].spef
set log $stage_dir/extract_[file rootname [file tail $input_db]].log
if {[run_apart [info script] $log [list STAGE b0_repair_extract ODB $input_db SPEF $spef]] != 0} {
  puts "check: FAIL extraction of $input_db stopped, see $log"
  exit 1
}
print_lines {^b0_repair:} $log
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# Read A0's cells
set file [open $::env(LIST)]
set a0_count 0
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 5} {
    set a0([lindex $line 0]) [lrange $line 1 end]
    incr a0_count
  } elseif {[string trim $line] ne ""} {
    puts "check: FAIL unparsed line of $::env(LIST): $line"
    exit 1
  }
}
close $file
if {$a0_count == 0} {
  puts "check: FAIL no A0 cell in $::env(LIST)"
  exit 1
}

# Count the cells added and resized against A0, fill apart
proc change_counts {} {
  global block a0
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_physical $master]} {
      continue
    }
    set name [$inst getName]
    if {![info exists a0($name)]} {
      incr added
      continue
    }
    lassign $a0($name) a0_master x y orient
    if {$a0_master ne $master} {
      incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  return [list $added $resized $moved]
}

# The new flops' D pins, and the slack figures of the design and of the new flops
set new_flop_pins {}
foreach inst [$block getInsts] {
  if {![info exists a0([$inst getName])] && [is_sequential [$inst getMaster]]} {
    lappend new_flop_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  }
}
proc report_figures {when} {
  global new_flop_pins
  set setup_wns [sta::worst_slack -max -corner ss]
  set setup_tns [sta::total_negative_slack -max -corner ss]
  set hold_wns [sta::worst_slack -min -corner ff]
  set slew_violators [sta::max_slew_violation_count]
  set new_setup ""
  set new_hold ""
  foreach pin $new_flop_pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$new_setup eq "" || $setup < $new_setup} {
      set new_setup $setup
    }
    if {$new_hold eq "" || $hold < $new_hold} {
      set new_hold $hold
    }
  }
  set values [list $setup_wns $setup_tns $hold_wns]
  if {[llength $new_flop_pins] > 0} {
    lappend values $new_setup $new_hold
  }
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "check: FAIL unreadable timing figure '$value' $when"
      exit 1
    }
  }
  if {![string is integer -strict $slew_violators]} {
    puts "check: FAIL unreadable slew violator count '$slew_violators' $when"
    exit 1
  }
  lassign [change_counts] added resized moved
  set new_figures "no new flop"
  if {[llength $new_flop_pins] > 0} {
    set new_figures [format "new flops' setup %.1f ps, hold %.1f ps" $new_setup $new_hold]
  }
  puts [format "b0_repair: %s, setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.2f ps at FF, %d slew violators; %s; %d cells added, %d resized, %d moved" \
    $when $setup_wns $setup_tns $hold_wns $slew_violators $new_figures $added $resized $moved]
  return [list $setup_wns $setup_tns $hold_wns $slew_violators]
}

# Report the result
if {$stage eq "b0_repair_report"} {
  report_figures result
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_ss.rpt
  report_checks -path_delay max -corner ss -to $new_flop_pins -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/new_setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
  lassign [change_counts] added resized moved
  set changed [expr {$added + $resized}]
  if {$changed > $cell_limit} {
    puts "check: FAIL $changed cells added or resized, more than the $cell_limit that the specification allows"
    exit 1
  }
  puts "check: $changed cells added or resized, within the $cell_limit that the specification allows"
  exit 0
}

# One round of repair
set round $::env(ROUND)
set figures [report_figures "round $round before repair"]
if {$round == 1} {
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_ss_before.rpt
}
lassign $figures setup_wns setup_tns hold_wns slew_violators
# Paths under this setup slack are repaired (B0_REPAIR_MARGIN, in ps)
set margin [expr {[info exists ::env(B0_REPAIR_MARGIN)] && $::env(B0_REPAIR_MARGIN) ne "" ? $::env(B0_REPAIR_MARGIN) : 5.0}]
if {$setup_wns >= $margin && $hold_wns >= 0 && $slew_violators == 0} {
  puts "b0_repair: nothing to repair in round $round"
  exit 10
}

# Note every cell's master and place and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set connected([$net getName]) [net_pins $net]
  }
}

# The masters of a cell's function: the same function and output strength
# suffix in every size and threshold voltage, less the cells kept out of repair
# but for the scan flops, which the flow keeps out only so that its own repair
# never maps a plain flop to them
proc master_key {name} {
  if {[regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size suffix vt]} {
    return [list $base $suffix $size $vt]
  }
  return ""
}
proc size_value {size} {
  if {[string index $size 0] eq "p"} {
    set size 0$size
  }
  return [string map {p .} $size]
}
set family [dict create]
set kept_out [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        dict set kept_out $name 1
      }
    }
    set key [master_key $name]
    if {$key eq "" || ([is_sequential $master] || [dict exists $kept_out $name]) && ![is_scan_flop $master]} {
      continue
    }
    dict lappend family [lrange $key 0 1] $master
  }
}
proc alternatives {inst} {
  global family
  set key [master_key [[$inst getMaster] getName]]
  if {$key eq "" || ![dict exists $family [lrange $key 0 1]]} {
    return {}
  }
  set size [size_value [lindex $key 2]]
  set masters {}
  foreach master [dict get $family [lrange $key 0 1]] {
    if {$master ne [$inst getMaster] && [size_value [lindex [master_key [$master getName]] 2]] >= $size} {
      lappend masters $master
    }
  }
  return $masters
}

# The new cells, by name
set new_names [dict create]
foreach inst [$block getInsts] {
  if {![info exists a0([$inst getName])] && ![is_physical [[$inst getMaster] getName]]} {
    dict set new_names [$inst getName] 1
  }
}

# A cell of A0 keeps its place, so a larger master must fit in the free sites
# to its right within its row; rows are read once, fill taken out
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_physical [[$inst getMaster] getName]] && ![regexp {^TAPCELL} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set core [$block getCoreArea]
proc fits_in_place {inst master} {
  global row_cells core
  set box [$inst getBBox]
  set x [$box xMin]
  set right [expr {$x + [$master getWidth]}]
  if {$right > [$core xMax]} {
    return 0
  }
  foreach entry [dict get $row_cells [$box yMin]] {
    lassign $entry xmin xmax other
    if {$other ne $inst && $xmin < $right && $xmax > $x} {
      return 0
    }
  }
  return 1
}

proc update_row {inst} {
  global row_cells
  set box [$inst getBBox]
  set entries {}
  foreach entry [dict get $row_cells [$box yMin]] {
    if {[lindex $entry 2] eq $inst} {
      set entry [list [$box xMin] [$box xMax] $inst]
    }
    lappend entries $entry
  }
  dict set row_cells [$box yMin] $entries
}

# The figure that a swap is judged by: TNS at SS, then WNS
proc setup_figure {} {
  return [list [sta::total_negative_slack -max -corner ss] [sta::worst_slack -max -corner ss]]
}
proc better {a b} {
  lassign $a tns_a wns_a
  lassign $b tns_b wns_b
  if {$tns_a > $tns_b + 0.05} {
    return 1
  }
  return [expr {abs($tns_a - $tns_b) <= 0.05 && $wns_a > $wns_b + 0.05}]
}

# Size the cells of the change, and the A0 cells that drive them
set start [clock seconds]
lassign [change_counts] added resized moved
set budget [expr {$cell_limit - $added - $resized}]
puts "b0_repair: round $round, $added cells added and $resized resized, $budget left for resizing A0's cells"
set swaps {}
set tried [dict create]
set hold_floor [expr {min(0.0, $hold_wns)}]

# Size the drivers of the pins over the slew limit, worst slew first
# The pins are read from the violator report, and each driver takes the
# master of its function that leaves the fewest pins over the limit, the
# setup figure deciding between masters that leave as many. Slew is signed
# off at every corner and read here at SS, where it is largest, and it comes
# before setup.
proc slew_pins {} {
  global stage_dir
  set report $stage_dir/slew_violators.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit]} {
      lappend pins $pin
      set ::slew_limit($pin) $limit
    } elseif {[string match "*VIOLATED*" $line]} {
      puts "check: FAIL unparsed line of the slew report: $line"
      exit 1
    }
  }
  close $file
  return [lsort -unique $pins]
}
set pins [slew_pins]
if {[llength $pins] != [sta::max_slew_violation_count]} {
  puts "check: FAIL the slew report names [llength $pins] pins, the count is [sta::max_slew_violation_count]"
  exit 1
}
set drivers [dict create]
foreach pin $pins {
  set sta_pin [get_pins -quiet [quoted $pin]]
  if {[llength $sta_pin] != 1} {
    puts "check: FAIL pin $pin of the slew report not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $sta_pin]
  if {$net eq ""} {
    continue
  }
  set slew [get_property $sta_pin slew_max]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL" && (![is_sequential [$inst getMaster]] || [is_scan_flop [$inst getMaster]])} {
      if {![dict exists $drivers $inst] || $slew > [dict get $drivers $inst]} {
        dict set drivers $inst $slew
      }
    }
  }
}
set by_slew [lsort -real -decreasing -stride 2 -index 1 $drivers]

# A change of connections cannot be judged on this extraction: OpenSTA drops
# the parasitics of a net whose pins are reconnected, and read_spef replaces
# every net's parasitics, so one net cannot be read back alone. On run 13's
# B0, reconnecting one pin of place4257's net took the worst slack from
# -513.7 to -273.9 ps with that net timed without its wire, and the trial
# buffers of the first repair, though taken back, left the nets of the A0
# drivers that they had tried without wires: the repair read -209.7 ps where
# the routed result read -447.0 ps, and the change and sizes alone read
# -449.0 ps on the extraction before repair. A swap of master keeps the pins,
# and with them the net's parasitics, so the repair only resizes.

# New cells first: any size of their function, outside the budget
foreach {inst -} $by_slew {
  set name [$inst getName]
  if {![dict exists $new_names $name]} {
    continue
  }
  set original [$inst getMaster]
  set best_master $original
  set original_count [sta::max_slew_violation_count]
  set best_count $original_count
  set best_figure [setup_figure]
  foreach master [alternatives $inst] {
    if {![$inst swapMaster $master]} {
      continue
    }
    set count [sta::max_slew_violation_count]
    set figure [setup_figure]
    if {$count < $best_count
        || ($count == $best_count && $count < $original_count && [better $figure $best_figure])} {
      set best_count $count
      set best_figure $figure
      set best_master $master
    }
  }
  $inst swapMaster $best_master
  if {$best_master ne $original} {
    if {[sta::worst_slack -min -corner ff] < $hold_floor} {
      $inst swapMaster $original
      continue
    }
    lappend swaps [list $name [$original getName] [$best_master getName]]
  }
}

# Then A0's drivers over the limit, worst slew first, within the budget
# A0 meets the slew limit on every net, so a pin over it in B0 is on a net
# that the change loaded or routed anew, whether or not it drives a new cell.
# Each driver takes the larger size that fits in place and leaves the fewest
# pins over the limit, the setup figure deciding between sizes that leave as
# many, and none that breaks hold at FF. Clock cells keep their sizes.
set slew_drivers {}
foreach {inst -} $by_slew {
  set name [$inst getName]
  if {[dict exists $new_names $name]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    puts "b0_repair: $name drives a pin over the slew limit on a clock net, left as it is"
    continue
  }
  lappend slew_drivers $inst
}
set a0_drivers {}
foreach inst $slew_drivers {
  set name [$inst getName]
  set from_a0 [expr {[lindex $a0($name) 0] eq [[$inst getMaster] getName]}]
  if {$from_a0 && $budget <= 0} {
    lappend a0_drivers $inst
    continue
  }
  set original [$inst getMaster]
  set best_master $original
  set original_count [sta::max_slew_violation_count]
  set best_count $original_count
  set best_figure [setup_figure]
  foreach master [alternatives $inst] {
    if {![fits_in_place $inst $master] || ![$inst swapMaster $master]} {
      continue
    }
    if {[sta::worst_slack -min -corner ff] < $hold_floor} {
      continue
    }
    set count [sta::max_slew_violation_count]
    set figure [setup_figure]
    if {$count < $best_count
        || ($count == $best_count && $count < $original_count && [better $figure $best_figure])} {
      set best_count $count
      set best_figure $figure
      set best_master $master
    }
  }
  $inst swapMaster $best_master
  if {$best_master eq $original} {
    lappend a0_drivers $inst
    continue
  }
  update_row $inst
  lappend swaps [list $name [$original getName] [$best_master getName]]
  if {$from_a0} {
    incr budget -1
  }
  puts [format "b0_repair: %s to %s, %d pins over the slew limit before, %d after, %d left in the budget" \
    $name [$best_master getName] $original_count $best_count $budget]
}

# Then the one resize that gains the most setup TNS at SS, again and again,
# among the A0 drivers over the slew limit left as they were and A0's cells on
# the worst paths, without breaking hold at FF or adding pins over the slew
# limit, until the budget is spent
# A resize of an A0 cell must gain 1% of the TNS or 1 ps of WNS, since a
# smaller gain on the estimate of one round is often gone in the next. Where a
# driver has no larger size that fits beside it, the cells ahead of it and
# behind it on the same paths can still be resized in place.
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -slack_max 0] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_sequential [$inst getMaster]]
        || [dict exists $new_names [$inst getName]] || $inst in $a0_drivers} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell} {
      lappend a0_drivers $inst
    }
  }
}
while {[llength $a0_drivers] > 0} {
  set base [setup_figure]
  set base_count [sta::max_slew_violation_count]
  set best ""
  foreach inst $a0_drivers {
    set name [$inst getName]
    set from_a0 [expr {[lindex $a0($name) 0] eq [[$inst getMaster] getName]}]
    set original [$inst getMaster]
    if {$budget > 0 || !$from_a0} {
      foreach master [alternatives $inst] {
        if {![fits_in_place $inst $master] || ![$inst swapMaster $master]} {
          continue
        }
        set figure [setup_figure]
        set gain [expr {[lindex $figure 0] - [lindex $base 0]}]
        set wns_gain [expr {[lindex $figure 1] - [lindex $base 1]}]
        set enough [expr {!$from_a0 ? $gain >= 1.0
          : $gain >= max(1.0, 0.01 * abs([lindex $base 0])) || ($gain >= 1.0 && $wns_gain >= 1.0)}]
        if {$enough && ($best eq "" || $gain > [lindex $best 0])
            && [sta::worst_slack -min -corner ff] >= $hold_floor
            && [sta::max_slew_violation_count] <= $base_count} {
          set best [list $gain $inst $master [expr {$from_a0 ? 1 : 0}] $figure]
        }
      }
      $inst swapMaster $original
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best gain inst master cost figure
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  $inst swapMaster $master
  update_row $inst
  lappend swaps [list $name $original [$master getName]]
  incr budget -$cost
  set a0_drivers [lsearch -all -inline -not -exact $a0_drivers $inst]
  lassign [setup_figure] tns wns
  puts [format "b0_repair: %s to %s, setup TNS %.1f -> %.1f ps, WNS %.1f -> %.1f ps at SS, %d left in the budget" \
    $name [$master getName] [lindex $base 0] $tns [lindex $base 1] $wns $budget]
}
foreach inst $a0_drivers {
  if {$inst in $slew_drivers} {
    puts "b0_repair: [$inst getName] drives a pin over the slew limit and is A0's, left as it is"
  }
}
puts [format "b0_repair: round %s, %d pins over the slew limit before, %d after" \
  $round [llength $pins] [sta::max_slew_violation_count]]

# Size the cells on the late paths, worst path first
# Each candidate takes the master of its function that gives the best figure.
# A resize of an A0 cell is taken only where it gains 1% of the TNS (at least
# 1 ps) or 1 ps of WNS, since it uses up the cell budget. A resize that leaves
# more pins over the slew limit is taken back, because a larger cell loads
# the net that drives it.
set slew_count [sta::max_slew_violation_count]
for {set pass 1} {$pass <= 6} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set candidates {}
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [dict exists $tried $inst] || [[$inst getMaster] isBlock]
          || [is_sequential [$inst getMaster]]} {
        continue
      }
      dict set tried $inst 1
      lappend candidates $inst
    }
  }
  set changes 0
  foreach inst $candidates {
    set name [$inst getName]
    set is_new [dict exists $new_names $name]
    set from_a0 [expr {!$is_new && [lindex $a0($name) 0] eq [[$inst getMaster] getName]}]
    if {!$is_new && !($budget > 0 || !$from_a0)} {
      continue
    }
    set original [$inst getMaster]
    set best_master $original
    set best [setup_figure]
    set base $best
    foreach master [alternatives $inst] {
      if {!$is_new && ![fits_in_place $inst $master]} {
        continue
      }
      if {![$inst swapMaster $master]} {
        continue
      }
      set figure [setup_figure]
      if {[better $figure $best]} {
        set best $figure
        set best_master $master
      }
    }
    $inst swapMaster $best_master
    if {$best_master eq $original} {
      continue
    }
    if {!$is_new && !([lindex $best 0] >= [lindex $base 0] + max(1.0, 0.01 * abs([lindex $base 0]))
        || [lindex $best 1] > [lindex $base 1] + 1.0)} {
      $inst swapMaster $original
      continue
    }
    if {[sta::worst_slack -min -corner ff] < $hold_floor} {
      $inst swapMaster $original
      puts "b0_repair: $name kept as [$original getName], since [$best_master getName] breaks hold at FF"
      continue
    }
    set count [sta::max_slew_violation_count]
    if {$count > $slew_count} {
      $inst swapMaster $original
      puts "b0_repair: $name kept as [$original getName], since [$best_master getName] leaves $count pins over the slew limit, not $slew_count"
      continue
    }
    set slew_count $count
    if {$from_a0} {
      incr budget -1
    }
    if {!$is_new} {
      update_row $inst
    }
    lappend swaps [list $name [$original getName] [$best_master getName]]
    incr changes
  }
  lassign [setup_figure] tns wns
  puts [format "b0_repair: round %s pass %d, %d of %d cells resized, setup WNS %.1f ps TNS %.1f ps at SS" \
    $round $pass $changes [llength $candidates] $wns $tns]
  if {$changes == 0} {
    break
  }
}


puts "b0_repair: round $round sizing took [expr {[clock seconds] - $start}] s, [llength $swaps] cells resized"
foreach swap $swaps {
  puts "b0_repair:   [lindex $swap 0] [lindex $swap 1] -> [lindex $swap 2]"
}
if {[llength $swaps] == 0} {
  puts "b0_repair: nothing sized in round $round"
  exit 10
}
set after [report_figures "round $round after sizing"]
# A round that gains under 1 ps of WNS and under 0.1% of TNS (at least 1 ps) is not routed:
# on run 12's B0 the second round sized one cell for 3.2 ps of -32 ns TNS and spent a
# 15-minute detailed route on it.
if {[lindex $after 0] - $setup_wns < 1.0
    && [lindex $after 1] - $setup_tns < max(1.0, 0.001 * abs($setup_tns))
    && [lindex $after 3] >= $slew_violators} {
  puts "b0_repair: round $round gains under 1 ps, its sizes are dropped and its route left out"
  exit 10
}

# Legalize the new and resized cells with every other cell locked, then check
# that no cell of A0 moved
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([info exists a0($name)] || [lindex $placed($name) 0] eq [[$inst getMaster] getName])
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists a0($name)] && [lrange $placed($name) 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  puts "check: FAIL $moved cells of A0 moved in this round's legalization"
  exit 1
}

# Drop the wires of the nets of every changed cell, route them globally and in detail
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$placed($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [net_pins $net] ne $connected([$net getName])} {
    dict set dirty [$net getName] $net
  }
}
# Unless B0_A0_GUIDES=0, the guides that these nets were routed on are put back
# beside the new ones after the global route, as the ECO does for the A0 nets
# that only gain loads (flow/eco_b0.tcl says why).
set keep_guides [expr {![info exists ::env(B0_A0_GUIDES)] || $::env(B0_A0_GUIDES) ne "0"}]
if {$keep_guides} {
  set kept_guides [save_guides [dict values $dirty]]
}
set destroyed [destroy_wires [dict values $dirty]]
puts "b0_repair: round $round, [dict size $dirty] nets touched, $destroyed wires removed"
# The global router routes the nets without wires around the others' wires,
# with the adjustments of A0's global route, as the ECO does (flow/eco_b0.tcl
# says why an incremental route is not used). Overflow left by the global
# route is noted, as the ECO notes it, and the detailed route settles it: the
# markers that it leaves are repaired in sessions of their own, and any left
# after them fail the stage. On run 18's A0 the first round's 42 nets left
# overflow of 1 in four gcells beside the new cells, which had stopped the
# stage here.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
file delete -force $stage_dir/congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
if {[file exists $stage_dir/congestion.rpt] && [file size $stage_dir/congestion.rpt] > 0} {
  file copy -force $stage_dir/congestion.rpt $stage_dir/congestion_round$round.rpt
  puts "b0_repair: round $round, global route left overflow, see $stage_dir/congestion_round$round.rpt; the detailed route settles it"
}
if {$keep_guides} {
  puts "b0_repair: round $round, [restore_guides $block $kept_guides] earlier guides put back on [dict size $kept_guides] nets"
}
set markers [route_incremental $stage_dir/drc.rpt b0_repair 10 [file rootname $::env(OUT)]_access.odb]
write_db $::env(OUT)
puts "b0_repair: round $round written $::env(OUT)"
if {$markers > 0} {
  exit 3
}
