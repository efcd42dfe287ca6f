# Nets over the slew limit

source [file join [file dirname [info script]] .. flow setup.tcl]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]

# Read the database at one corner, with extracted parasitics where given
suppress_message STA 1212
define_corners $corner
foreach file [concat $lib_files($corner) $macro_libs] {
  read_liberty -corner $corner $file
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
source $rc_setup
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner $corner $::env(SPEF)
  puts "slew: $::env(ODB) with $::env(SPEF) at $corner"
} else {
  estimate_parasitics -placement
  puts "slew: $::env(ODB) with placement estimates at $corner"
}

# Collect the violators as the timer reports them
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set report [sta::redirect_string_end]
set expected [sta::max_slew_violation_count]
set pins {}
set in_table 0
foreach line [split $report "\n"] {
  if {[regexp {^\s*$} $line] || [regexp {^-+$} [string trim $line]]} {
    continue
  }
  if {[regexp {^max slew} $line]} {
    continue
  }
  if {[regexp {^Pin\s+Limit\s+Slew\s+Slack} [string trim $line]]} {
    set in_table 1
    continue
  }
  if {$in_table && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-\S+)\s+\(VIOLATED\)$} [string trim $line] -> pin limit slew slack]} {
    lappend pins [list $pin $limit $slew $slack]
    continue
  }
  puts "slew: FAIL unparsed report line '$line'"
  exit 1
}
if {[llength $pins] != $expected} {
  puts "slew: FAIL parsed [llength $pins] violators, the timer counts $expected"
  exit 1
}

# Name each violator's net, driver, fanout and pin span
set nets [dict create]
foreach entry $pins {
  lassign $entry pin limit slew slack
  set object [get_pins -quiet $pin]
  if {[llength $object]} {
    set net [get_nets -quiet -of_objects $object]
  } else {
    set net [get_nets -quiet $pin]
  }
  if {![llength $net]} {
    puts "slew: FAIL no net found for $pin"
    exit 1
  }
  set name [get_full_name $net]
  if {![dict exists $nets $name]} {
    set db_net [sta::sta_to_db_net $net]
    set driver_name port
    set master ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
      }
    }
    set fanout [expr {[$db_net getITermCount] + [$db_net getBTermCount] - 1}]

    # Measure the pins' span, half the perimeter of their bounding box
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) \
      / [$block getDbUnitsPerMicron]}]
    dict set nets $name [list $driver_name $master $fanout $length 0 0.0]
  }
  lassign [dict get $nets $name] driver_name master fanout length count worst
  dict set nets $name [list $driver_name $master $fanout $length [incr count] [expr {max($worst, $slew)}]]
}

# Print the nets, worst first
puts [format "slew: %d pins over the limit on %d nets" [llength $pins] [dict size $nets]]
set rows {}
dict for {name row} $nets {
  lappend rows [list $name {*}$row]
}
foreach row [lsort -real -decreasing -index 6 $rows] {
  lassign $row name driver master fanout length count worst
  puts [format "slew: net %s driver %s (%s) fanout %d, pins span %.1f um, %d pins over, worst %s ps" \
    $name $driver $master $fanout $length $count $worst]
}
