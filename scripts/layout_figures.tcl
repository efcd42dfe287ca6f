# Store queue layout figures

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set stage_dir $build_dir/$stage
set out_dir [file normalize [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/layout_figures"}]]
set slvt_limit_pct 35.0
set failures 0
set report {}

proc report_line {text} {
  global report
  lappend report $text
  puts "figures: $text"
}

proc section_failed {section message} {
  global failures
  report_line "FAIL $section: $message"
  incr failures
}

# Write the report and exit, failing if any section failed
proc write_report {} {
  global out_dir stage report failures
  set name $stage
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    append name _[file rootname [file tail $::env(CASE)]]
  }
  file mkdir $out_dir
  set path $out_dir/$name.txt
  set file [open $path w]
  puts $file [join $report "\n"]
  close $file
  puts "figures: written $path"
  if {$failures > 0} {
    puts "figures: FAIL ($failures failed)"
    exit 1
  }
  puts "figures: PASS"
  exit 0
}

# Read the database at the slow and fast corners
set odb $stage_dir/store_queue.odb
if {![file exists $odb]} {
  puts "figures: FAIL no database $odb"
  exit 1
}
define_corners ss ff
foreach corner {ss ff} {
  foreach file [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $file
  }
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_line "database $odb"

# Apply a bad-input case
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  report_line "case $::env(CASE)"
  source $::env(CASE)
}

# Sum cell areas
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set cell_count 0
set tap_count 0
set fill_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      incr tap_count
    } else {
      incr cell_count
      if {[string match *_SL $name]} {
        incr slvt_count
      }
    }
  }
}

# Report utilization and cell counts
# Fillers and decaps are left out, and taps count in the area but not in the cell count.
if {$core_area <= 0 || $cell_count == 0} {
  section_failed utilization "core area $core_area um2, $cell_count standard cells"
} else {
  report_line [format "core area %.1f um2" $core_area]
  report_line [format "standard-cell area %.1f um2, macro area %.1f um2 (%d macros)" $cell_area $macro_area $macro_count]
  report_line [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  report_line "standard cells $cell_count, taps $tap_count, fillers and decaps $fill_count"
}

# Check the SLVT share
if {$cell_count == 0} {
  section_failed slvt "no standard cells"
} else {
  set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
  report_line [format "SLVT cells %d, %.1f%% of standard cells (limit %.0f%%)" $slvt_count $slvt_pct $slvt_limit_pct]
  if {$slvt_pct > $slvt_limit_pct} {
    section_failed slvt [format "%.1f%% of standard cells are SLVT, above %.0f%%" $slvt_pct $slvt_limit_pct]
  }
}

# Check that a tree drives the clock pins, not the clock ports
set failures_before_clock $failures
foreach clock {clk reg_clk} {
  set net [[$block findBTerm $clock] getNet]
  set direct 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        incr direct
      }
    }
  }
  if {$net eq "NULL" || $direct > 0} {
    section_failed clock "no clock tree on $clock, $direct flop, gate and macro clock pins hang on the port"
  }
}
if {$failures > $failures_before_clock} {
  report_line "clock arrivals not computed"
  write_report
}

# Read the constraints with the built tree, so clocks are propagated
set ::clock_tree_built 1
read_sdc $sdc_func

# Read extracted parasitics where the stage has them, else estimate from placement
set spef $stage_dir/store_queue.spef
if {[file exists $spef]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  report_line "parasitics from $spef"
} else {
  source $rc_setup
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  report_line "parasitics estimated from placement"
}

# Find the registers of the ports, through up to three buffers or inverters
proc port_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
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

# Leave out supplies, clocks and the scan ports, which reach every flop in shift only
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|reg_clk|scan_.*)$} $name] || [$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach inst [port_flops [$bterm getNet] 3] {
    dict set port_registers [$inst getName] 1
  }
}

# Collect the late arrival of the rising edge at each register clock pin, in ps
# Each key is {group clock corner} and holds one arrival for each pin.
set start [clock seconds]
sta::worst_slack -max
puts "figures: timing updated in [expr {[clock seconds] - $start}] s"
set arrivals [dict create]
set pins_without_arrival 0
set ideal_pins 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set inst_name [$inst getName]
  set groups [expr {[[$inst getMaster] isBlock] ? {macros} : {flops}}]
  if {[dict exists $port_registers $inst_name]} {
    lappend groups port_registers
  }
  set latest [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\S+)\)} [$path tag] -> corner clock mode]} {
      continue
    }
    if {$mode ne "prop"} {
      incr ideal_pins
    }
    set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
    set key [list $clock $corner]
    if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
      dict set latest $key $time
    }
  }
  $paths finish
  if {[dict size $latest] == 0} {
    incr pins_without_arrival
  }
  dict for {key time} $latest {
    foreach group $groups {
      dict lappend arrivals [list $group {*}$key] $time
    }
  }
}
if {$pins_without_arrival > 0} {
  section_failed clock "$pins_without_arrival register clock pins have no clock arrival"
}
if {$ideal_pins > 0} {
  section_failed clock "$ideal_pins register clock arrivals come from an ideal clock"
}

# Report insertion delay and skew by group, clock and corner
report_line "clock arrival, late rising edge in ps, skew as the spread of arrivals"
report_line [format "%-15s %-8s %-6s %5s %8s %8s %8s %8s" group clock corner pins min mean max skew]
foreach group {flops macros port_registers} {
  foreach clock {clk reg_clk} {
    foreach corner {ss ff} {
      set key [list $group $clock $corner]
      if {![dict exists $arrivals $key]} {
        if {$group eq "flops" || ($group eq "macros" && $clock eq "clk")} {
          section_failed clock "no arrivals for $group on $clock at $corner"
        }
        continue
      }
      set times [dict get $arrivals $key]
      set count [llength $times]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
      report_line [format "%-15s %-8s %-6s %5d %8.1f %8.1f %8.1f %8.1f" $group $clock $corner $count $low $mean $high \
        [expr {$high - $low}]]
    }
  }
}

# Check that every macro is clocked
foreach corner {ss ff} {
  set count [expr {[dict exists $arrivals [list macros clk $corner]] ? [llength [dict get $arrivals [list macros clk $corner]]] : 0}]
  if {$count != $macro_count} {
    section_failed clock "$count macro clock pins have an arrival at $corner, the block holds $macro_count macros"
  }
}
if {[dict size $port_registers] == 0} {
  section_failed clock "no port registers found"
}

write_report
