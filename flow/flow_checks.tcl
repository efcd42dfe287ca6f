# Stage checks

set check_failures 0
set check_block [ord::get_db_block]

proc check_fail {message} {
  global check_failures
  puts "check: FAIL $message"
  incr check_failures
}

# Look for SDC warnings
set sdc_warnings 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    check_fail "constraints: $line"
    incr sdc_warnings
  }
}
puts "check: $sdc_warnings warnings in the constraints"

# Look for unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
  -loops -generated_clocks
set setup_report [string trim [utl::redirectStringEnd]]
set setup_lines 0
foreach line [split $setup_report "\n"] {
  if {$line ne ""} {
    incr setup_lines
  }
}
if {$setup_lines > 0} {
  check_fail "check_setup reports:\n[join [lrange [split $setup_report "\n"] 0 20] "\n"]"
}
puts "check: $setup_lines lines reported by check_setup"

# Check the macros: inside the core, on the grid, R0 or MY, no overlap
set core [$check_block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$check_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    check_fail "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    check_fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    check_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macro_boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      check_fail "macro $name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [llength $macro_boxes] macros checked"

# Check that every supply pin is connected
set supply_pins 0
foreach inst [$check_block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
puts "check: $supply_pins supply pins checked"
# Check the grid's reach once cells sit in rows
if {$stage eq "place"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      check_fail "power grid $net: $message"
    }
  }
}

if {$check_failures > 0 && $stage eq "check"} {
  puts "check: $check_failures failures"
  exit 1
}
if {$check_failures > 0} {
  write_db $stage_dir/store_queue.failed.odb
  puts "check: $check_failures failures, database written as store_queue.failed.odb"
  exit 1
}
puts "check: all checks passed"
