# Store queue post-route repair

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
set stage_dir $build_dir/eco
file mkdir $stage_dir
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]

# Read the marker count of the last pass from a detailed route log
proc check_router_markers {log} {
  set markers ""
  foreach line [split $log "\n"] {
    regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> markers
  }
  if {$markers eq ""} {
    puts "check: FAIL no marker count in the detailed route log"
    return 1
  }
  if {$markers > 0} {
    puts "check: FAIL detailed route left $markers markers"
    return 1
  }
  puts "check: detailed route left no markers"
  return 0
}

# Rerun the marker check on a saved log
if {$stage eq "eco_check"} {
  set file [open $::env(LOG)]
  set log [read $file]
  close $file
  if {[check_router_markers $log]} {
    exit 1
  }
  exit 0
}

# Rename nets that share an instance's name
# A parasitics reader takes such a net's inner node NET:N for a pin of the
# instance, and leaves the net unannotated.
proc rename_nets {block} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      puts "eco: net $name renamed ${name}_net, apart from the instance"
    }
  }
}

# Extract the routed wires, the only step of this session
if {$stage eq "eco_extract"} {
  read_db $::env(ODB)
  rename_nets [ord::get_db_block]
  set start [clock seconds]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(SPEF)
  puts "eco: extraction took [expr {[clock seconds] - $start}] s"
  exit 0
}

# Run a stage of this script, or the marker repair, in a session of its own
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

# Repair in rounds, each in a session of its own
# A round repairs the extracted design, routes the changed nets once, and exits
# 10 when nothing needed repair and 3 when markers are left, which up to two
# sessions of marker repair then clear.
if {$stage eq "eco"} {
  set input_db [expr {[info exists ::env(ODB)] && $::env(ODB) ne "" ? $::env(ODB) : "$build_dir/route/store_queue.odb"}]
  set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
  set start_time [clock seconds]
  set current $input_db
  file delete -force $stage_dir/before.txt
  for {set round 1} {$round <= $rounds} {incr round} {
    set out $stage_dir/round$round.odb
    set log $stage_dir/round$round.log
    set code [run_apart [info script] $log [list STAGE eco_round ODB $current OUT $out ROUND $round]]
    print_lines {^(eco|eco_route|check):} $log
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
  # Bring the clock slew at TT under sign-off's limit on the final wires
  set log $stage_dir/clock_slew_extract.log
  if {[run_apart [info script] $log [list STAGE eco_extract ODB $current SPEF $stage_dir/clock_slew.spef]] != 0} {
    puts "check: FAIL extraction of $current for the clock slew stopped, see $log"
    exit 1
  }
  set log $stage_dir/clock_slew.log
  set code [run_apart [info script] $log \
    [list STAGE eco_clock_slew ODB $current SPEF $stage_dir/clock_slew.spef OUT $stage_dir/clock_slew.odb CASE ""]]
  print_lines {^(eco|check):} $log
  if {$code != 0} {
    puts "check: FAIL the clock slew session stopped with exit $code, see $log"
    exit 1
  }
  set current $stage_dir/clock_slew.odb
  file copy -force $current $stage_dir/store_queue.odb
  puts "eco: written $stage_dir/store_queue.odb from [file tail $current]"
  set code [run_apart [info script] $stage_dir/report.log [list STAGE eco_report ODB $stage_dir/store_queue.odb]]
  print_lines {^(eco|check):} $stage_dir/report.log
  foreach file [glob -nocomplain $stage_dir/round*.odb $stage_dir/clock_slew.odb] {
    file delete $file
  }
  puts "eco: took [expr {[clock seconds] - $start_time}] s"
  if {$code != 0} {
    puts "check: FAIL the report session stopped with exit $code"
    exit 1
  }
  exit 0
}

# Clock slew at TT on the extracted wires
# Sign-off judges the slew at every clock pin at TT. On routed wires the slew at a far sink
# is mostly the wire's, and a faster threshold voltage of the same driver, with the same
# footprint and pins, takes a few ps off it with no new routing (run 12: 60.6 ps at two
# sinks of a gated leaf, 57.7 ps with the driver in SLVT). Each pass moves the driver of
# every net with a pin within the margin of the limit one flavour faster, RVT to LVT to
# SLVT. A pin still over the limit fails the stage.
if {$stage eq "eco_clock_slew"} {
  set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : 60.0}]
  set margin [expr {[info exists ::env(CLOCK_SLEW_MARGIN_PS)] ? $::env(CLOCK_SLEW_MARGIN_PS) : 2.0}]
  suppress_message STA 1212
  define_corners tt
  foreach file [concat $lib_files(tt) $macro_libs] {
    read_liberty -corner tt $file
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef -corner tt $::env(SPEF)
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "check: applying $::env(CASE)"
    source $::env(CASE)
  }

  # The clock pins of the registers, the pins that sign-off judges
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    lappend clock_pins [list $pin [get_full_name $pin]]
  }
  if {[llength $clock_pins] == 0} {
    puts "check: FAIL no register clock pin found in $::env(ODB)"
    exit 1
  }

  # The instance that drives a pin's net
  proc pin_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      return ""
    }
    return [sta::sta_to_db_inst [$driver instance]]
  }

  # The pins over a bound, worst first, as {slew name pin}
  proc pins_over {clock_pins bound} {
    set over {}
    foreach entry $clock_pins {
      lassign $entry pin name
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "check: FAIL unreadable slew '$slew' at $name"
        exit 1
      }
      if {$slew > $bound} {
        lappend over [list $slew $name $pin]
      }
    }
    return [lsort -real -decreasing -index 0 $over]
  }

  set swaps 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set over [pins_over $clock_pins [expr {$limit - $margin}]]
    set done {}
    foreach entry $over {
      lassign $entry slew name pin
      set driver [pin_driver $pin]
      if {$driver in {"" NULL} || [$driver getName] in $done} {
        continue
      }
      lappend done [$driver getName]
      set master [[$driver getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${base}[dict get {R L L SL} $flavour]]
      if {$faster eq "NULL"} {
        continue
      }
      $driver swapMaster $faster
      incr swaps
      puts [format "eco: clock slew %.1f ps at %s, driver %s from %s to %s" \
        $slew $name [$driver getName] $master [$faster getName]]
    }
    if {[llength $done] == 0} {
      break
    }
  }

  set over [pins_over $clock_pins $limit]
  set worst [lindex [lindex [pins_over $clock_pins -1] 0] 0]
  puts [format "eco: clock slew at TT, worst %.1f ps over %d register clock pins, %d drivers made faster, %d pins over %.0f ps" \
    $worst [llength $clock_pins] $swaps [llength $over] $limit]
  write_db $::env(OUT)
  if {[llength $over] > 0} {
    foreach entry [lrange $over 0 9] {
      puts [format "check: FAIL clock slew %.1f ps at TT at %s" {*}[lrange $entry 0 1]]
    }
    exit 1
  }
  puts "check: clock slew at TT within $limit ps"
  exit 0
}

# Read the routed design at the slow and fast corners
define_corners ss ff
foreach corner {ss ff} {
  foreach file [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $file
  }
}
set input_db $::env(ODB)
read_db $input_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
read_calibrated_wire_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] eco_route.tcl]

# Stop on a database without detailed routes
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

# Extract the wires in a session of its own
# Extraction rewrites the wires that it reads and drops the router's patches,
# so the wires that go on to the repair are never extracted here.
set spef $stage_dir/[file rootname [file tail $input_db]].spef
set log $stage_dir/extract_[file rootname [file tail $input_db]].log
if {[run_apart [info script] $log [list STAGE eco_extract ODB $input_db SPEF $spef]] != 0} {
  puts "check: FAIL extraction of $input_db stopped, see $log"
  exit 1
}
print_lines {^eco:} $log
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# Print the timing and slew figures, and stop when any cannot be read
proc report_figures {when} {
  global block
  set setup_wns [sta::worst_slack -max -corner ss]
  set setup_tns [sta::total_negative_slack -max -corner ss]
  set hold_wns [sta::worst_slack -min -corner ff]
  set slew_violators [sta::max_slew_violation_count]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  foreach value [list $setup_wns $setup_tns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "check: FAIL unreadable timing figure '$value' $when"
      exit 1
    }
  }
  if {![string is integer -strict $slew_violators]} {
    puts "check: FAIL unreadable slew violator count '$slew_violators' $when"
    exit 1
  }
  set figures [list [format %.1f $setup_wns] [format %.1f $setup_tns] [format %.2f $hold_wns] \
    $slew_violators $cells]
  puts [format "eco: %s, setup WNS %s ps TNS %s ps at SS, hold WNS %s ps at FF, %d slew violators, %d cells" \
    $when {*}$figures]
  return $figures
}

# Report the repaired design against the figures before the first round
if {$stage eq "eco_report"} {
  set after [report_figures after]
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
  set file [open $stage_dir/before.txt]
  set before [string trim [read $file]]
  close $file
  puts [format "eco: %-16s %9s %9s" "" before after]
  foreach label {"setup WNS SS ps" "setup TNS SS ps" "hold WNS FF ps" "slew violators" "cells"} \
      old $before new $after {
    puts [format "eco: %-16s %9s %9s" $label $old $new]
  }
  exit 0
}

# Stop the rounds when nothing needs repair
set round $::env(ROUND)
set figures [report_figures "round $round before repair"]
if {$round == 1} {
  set file [open $stage_dir/before.txt w]
  puts $file $figures
  close $file
  report_parasitic_annotation
}
lassign $figures setup_wns setup_tns hold_wns slew_violators
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_violators == 0} {
  puts "eco: nothing to repair in round $round"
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

# Repair slew, capacitance, setup and hold on the extracted wires
# The repair times the nets that it changes with the last estimate made, and
# with none it falls back on wire load models (EST-0027) and times them without
# wires. Placement estimates are made for that and the extraction read again
# over them. Global-route estimates stopped the repair on the routes of a net
# rerouted in an earlier round (RSZ-0074).
set start [clock seconds]
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 4 -max_buffer_percent 5
puts "eco: round $round repair took [expr {[clock seconds] - $start}] s"

# Legalize only new and resized cells
# Unchanged cells are locked so that the placer leaves their routes intact.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex $placed($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that are new, resized or moved, and the nets whose pins changed
set changed_cells 0
set added_cells 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists placed($name)] && $placed($name) eq $now} {
    continue
  }
  incr changed_cells
  if {![info exists placed($name)]} {
    incr added_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists connected($name)] || $connected($name) ne [net_pins $net]} {
    dict set dirty $name $net
  }
}

# Drop the wires of those nets, then route them globally
set destroyed [destroy_wires [dict values $dirty]]
puts "eco: round $round, $changed_cells cells changed, $added_cells added, [dict size $dirty] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
if {[file exists $stage_dir/congestion.rpt] && [file size $stage_dir/congestion.rpt] > 0} {
  puts "check: FAIL incremental global route overflows, see $stage_dir/congestion.rpt"
  exit 1
}

# Route the changed nets in detail, then repair the markers among all nets
set markers [route_incremental $stage_dir/drc.rpt eco 10 [file rootname $::env(OUT)]_access.odb]
write_db $::env(OUT)
puts "eco: round $round written $::env(OUT)"
if {$markers > 0} {
  exit 3
}
