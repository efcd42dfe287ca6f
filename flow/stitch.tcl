# Store queue scan stitching

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "stitch"}]
set stage_dir $build_dir/$stage
file mkdir $stage_dir

set clock_chains 16
set register_chain 16
set chain_clock [dict create]
for {set index 0} {$index < $clock_chains} {incr index} {
  dict set chain_clock $index clk
}
dict set chain_clock $register_chain reg_clk

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc is_first_stage {inst} {
  return [string match *synchronizer*first_stage* [$inst getName]]
}

proc signal_iterm {inst io_type} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set iterm [signal_iterm $inst INPUT]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a net through buffers and inverters to its scan inputs and scan outputs
# Each result is {kind object inversions}, where kind is si or port.
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list si $inst $inversions]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set output [signal_iterm $inst OUTPUT]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set next [expr {$inversions + [is_inverter $inst]}]
        lappend loads {*}[scan_loads [$output getNet] $next]
      }
    }
  }
  return $loads
}

# Trace every chain from its scan input and hold it to the stitching rules
proc check_chains {chain_file} {
  global chain_clock
  set block [ord::get_db_block]
  set failures 0
  set seen [dict create]
  set traced {}
  set lengths {}

  dict for {index clock} $chain_clock {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set flops {}
    set polarity {}
    set end ""
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set inversions 0
    while {$net ne "NULL"} {
      set loads [scan_loads $net 0]
      set scan_inputs [lsearch -all -inline -index 0 $loads si]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $scan_inputs] + [llength $ports] != 1} {
        puts "check: FAIL chain $index: net [$net getName] reaches [llength $scan_inputs] scan inputs and [llength $ports] ports"
        incr failures
        break
      }
      lassign [lindex [concat $scan_inputs $ports] 0] kind object inversions
      set inverted [expr {[llength $flops] > 0 ? 1 - $inversions % 2 : $inversions % 2}]
      lappend polarity [expr {$inverted ? "inverted" : "direct"}]
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {[dict exists $seen $object]} {
        puts "check: FAIL chain $index: [$object getName] is also in chain [dict get $seen $object]"
        incr failures
        break
      }
      dict set seen $object $index
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
      puts "check: FAIL chain $index ends at '$end', not at scan_out\[$index\]"
      incr failures
    }
    foreach flop $flops {
      set source [clock_port [$flop findITerm CLK]]
      if {$source ne $clock} {
        puts "check: FAIL chain $index: [$flop getName] is clocked by '$source', not $clock"
        incr failures
      }
    }
    if {[llength $flops] > 0 && [is_first_stage [lindex $flops end]]} {
      puts "check: FAIL chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
      incr failures
    }
    lappend traced [list $index $clock $flops $polarity]
    if {$clock eq "clk"} {
      lappend lengths [llength $flops]
    }
    puts "check: chain $index on $clock, [llength $flops] flops, ends at '$end'"
  }

  # Check that every scan flop is on a chain
  set missing 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $seen $inst]} {
      if {$missing < 10} {
        puts "check: FAIL [$inst getName] is on no chain"
      }
      incr missing
    }
  }
  if {$missing > 0} {
    puts "check: FAIL $missing scan flops are on no chain"
    incr failures
  }

  # Check the balance of the clk chains
  set lengths [lsort -integer $lengths]
  if {[llength $lengths] > 0 && [lindex $lengths end] - [lindex $lengths 0] > 1} {
    puts "check: FAIL clk chains hold [lindex $lengths 0] to [lindex $lengths end] flops"
    incr failures
  }

  # Compare the traced chains with the chain file
  if {![file exists $chain_file]} {
    puts "check: FAIL no chain file $chain_file"
    incr failures
  } else {
    set expected [read_chain_file $chain_file]
    foreach chain $traced {
      lassign $chain index clock flops polarity
      set names [lmap flop $flops {$flop getName}]
      if {![dict exists $expected $index]} {
        puts "check: FAIL chain $index is not in $chain_file"
        incr failures
      } elseif {[dict get $expected $index] ne [list $clock $names $polarity]} {
        puts "check: FAIL chain $index differs from $chain_file"
        incr failures
      }
    }
  }
  return $failures
}

# Read the chain file into {index {clock names polarities}}
proc read_chain_file {chain_file} {
  set chains [dict create]
  set file [open $chain_file]
  foreach line [split [read $file] "\n"] {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
      chain {
        set index [lindex $fields 1]
        set clock [lindex $fields 3]
        set names {}
        set polarity {}
      }
      flop {
        lappend names [lindex $fields 2]
        lappend polarity [lindex $fields 3]
      }
      out {
        lappend polarity [lindex $fields 2]
        dict set chains $index [list $clock $names $polarity]
      }
    }
  }
  close $file
  return $chains
}

# Rerun the checks on a written database, after a case has changed it
if {$stage eq "stitch_check"} {
  read_db $::env(ODB)
  if {[info exists ::env(CASE)]} {
    puts "check: applying $::env(CASE)"
    source $::env(CASE)
  }
  set failures [check_chains $::env(CHAINS)]
  if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
  }
  puts "check: all chain checks passed"
  exit 0
}

# Read the placed design at the slow and fast corners
define_corners ss ff
foreach corner {ss ff} {
  foreach file [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/place/store_queue.odb
read_sdc $sdc_func
source $rc_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flops by clock
set domain_flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $source]} {
    utl::error FLW 40 "[$inst getName] is clocked by '$source'"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $source [list $inst $x $y]
}
puts "stitch: [llength [dict get $domain_flops clk]] flops on clk, [llength [dict get $domain_flops reg_clk]] on reg_clk"

# Order flops down one half of a column and up the other, row by row
# Each row is walked in the direction that continues from the row before.
proc snake {flops descending} {
  set order {}
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [lindex $flop 2] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

proc column_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  set down [snake [lrange $flops 0 [expr {$half - 1}]] 1]
  set up [snake [lrange $flops $half end] 0]
  return [lmap flop [concat $down $up] {lindex $flop 0}]
}

# Cut the clk flops into columns of equal count, west to east
set chains [dict create]
set flops [lsort -integer -index 1 [dict get $domain_flops clk]]
set count [llength $flops]
set first 0
for {set index 0} {$index < $clock_chains} {incr index} {
  set size [expr {$count / $clock_chains + ($index < $count % $clock_chains ? 1 : 0)}]
  dict set chains $index [column_order [lrange $flops $first [expr {$first + $size - 1}]]]
  incr first $size
}
dict set chains $register_chain [column_order [dict get $domain_flops reg_clk]]

# Swap a synchronizer's first stage at the end of a chain with the nearest
# other flop, because the path to scan_out would then start at a crossing
dict for {index order} $chains {
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position >= 0 && [is_first_stage [lindex $order $position]]} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 41 "chain $index holds only synchronizer stages"
  }
  if {$position != $last} {
    set flop [lindex $order $position]
    set order [lreplace $order $position $position [lindex $order $last]]
    dict set chains $index [lreplace $order $last $last $flop]
  }
}

# Free the scan inputs and outputs from their tie cells
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    [$inst findITerm SI] disconnect
  }
}
for {set index 0} {$index <= $register_chain} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
}

# Remove the tie cells, and any buffers behind them, that now drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] && ![is_buffer $inst]} {
      continue
    }
    set net [[signal_iterm $inst OUTPUT] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    if {[is_buffer $inst]} {
      set input_net [[signal_iterm $inst INPUT] getNet]
      set driver [expr {$input_net eq "NULL" ? "NULL" : [net_driver $input_net]}]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}
puts "stitch: $removed tie cells and tie buffers removed"

# Buffer every scan port next to its pin
set port_buffer [$db findMaster BUFx4_ASAP7_75t_$vt_primary]
set core [$block getCoreArea]
proc port_buffer {bterm name} {
  global block port_buffer core
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$port_buffer getWidth]))}]
  $buffer setLocation $x [expr {[$core yMax] - [$port_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $buffer
}

set in_nets [dict create]
set out_buffers [dict create]
for {set index 0} {$index <= $register_chain} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer $bterm scan_in_buffer_$index]
  [$buffer findITerm A] connect [$bterm getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $net
  dict set in_nets $index $net

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set buffer [port_buffer $bterm scan_out_buffer_$index]
  [$buffer findITerm Y] connect [$bterm getNet]
  dict set out_buffers $index $buffer
}

# Connect each chain from its scan input buffer to its scan output buffer
dict for {index order} $chains {
  set net [dict get $in_nets $index]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $qn connect $net
    }
  }
  [[dict get $out_buffers $index] findITerm A] connect $net
}
global_connect

# Write the chain order and the polarity of each link
# An SDFH captures SI and drives QN, so every link that leaves a flop inverts.
set chain_file [open $stage_dir/chains.txt w]
puts $chain_file "# Scan chains in shift order, one flop line per stage, with the polarity of the link into its SI"
dict for {index order} $chains {
  puts $chain_file "chain $index clock [dict get $chain_clock $index] in scan_in\[$index\] out scan_out\[$index\] flops [llength $order]"
  set polarity direct
  set position 0
  foreach flop $order {
    puts $chain_file "flop $position [$flop getName] $polarity"
    set polarity inverted
    incr position
  }
  puts $chain_file "out scan_out\[$index\] inverted"
  puts [format "stitch: chain %2d on %-7s %4d flops, ends at %s" $index [dict get $chain_clock $index] \
    [llength $order] [[lindex $order end] getName]]
}
close $chain_file

# Repair the new scan wires and buffer scan_en, then legalize
# The constraints hold scan_en constant in every mode, and repair skips a
# constant net, so the case analysis is lifted for this repair alone.
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
puts "stitch: repair and legalization took [expr {[clock seconds] - $start}] s"

# Measure the scan wiring
set dbu [$block getDbUnitsPerMicron]
set scan_length 0.0
dict for {index order} $chains {
  set previous ""
  foreach flop $order {
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      set scan_length [expr {$scan_length + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
    }
    set previous [list $x $y]
  }
}
puts [format "stitch: %.0f um of flop-to-flop scan wire by Manhattan distance" $scan_length]

# Check the chains and write the database
set failures [check_chains $stage_dir/chains.txt]
if {$failures > 0} {
  write_db $stage_dir/store_queue.failed.odb
  puts "check: $failures failures, database written as store_queue.failed.odb"
  exit 1
}
puts "check: all chain checks passed"
write_db $stage_dir/store_queue.odb
puts "stitch: written $stage_dir/store_queue.odb"
