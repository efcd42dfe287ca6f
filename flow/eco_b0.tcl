# Stepping B0 functional ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spef_merge.tcl]
set stage_dir $build_dir/b0/eco
file mkdir $stage_dir
file delete -force $stage_dir/unrouted
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]
set start_time [clock seconds]

# Read A0's design at the slow and fast corners
# The final database is the one that sign-off freezes, so it is the default
# start. B0_INPUT names another, such as the detailed or the global route.
define_corners ss ff
foreach corner {ss ff} {
  foreach file [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $file
  }
}
set input_db [expr {[info exists ::env(B0_INPUT)] && $::env(B0_INPUT) ne "" ?
  $::env(B0_INPUT) : "$build_dir/final/store_queue.odb"}]
read_db $input_db
puts "eco_b0: reading $input_db"
set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_sequential {master} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc signal_iterms {inst io_type} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Find an instance by its plain name, with the brackets escaped as in the database
proc find_inst {name} {
  global block
  return [$block findInst [string map {[ \\[ ] \\]} $name]]
}

proc require_inst {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 200 "eco_b0: $name is not in the database"
  }
  return $inst
}

# Create a cell, and a net on its output
set new_cells {}
set new_index 0
proc new_cell {master_name inputs {output_pin ""} {output_net ""}} {
  global block db new_cells new_index
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 201 "eco_b0: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master b0_eco_$new_index]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  set net NULL
  if {$output_pin ne ""} {
    set net [expr {$output_net ne "" ? $output_net : [odb::dbNet_create $block b0_eco_net_$new_index]}]
    [$inst findITerm $output_pin] connect $net
  }
  incr new_index
  return $net
}

# Logic simulation on words of patterns
# Each net's value is an integer whose bits are independent patterns. The
# library's output functions are compiled into procedures on such words.
set sim_width 4096
set sim_mask [expr {(1 << $sim_width) - 1}]
array set cell_function {}

proc function_inputs {function} {
  set inputs {}
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {$name ni $inputs} {
      lappend inputs $name
    }
  }
  return $inputs
}

# Return {procedure inputs} for an output pin of a library cell
proc cell_function {master_name pin} {
  global cell_function
  set key $master_name/$pin
  if {[info exists cell_function($key)]} {
    return $cell_function($key)
  }
  set function ""
  foreach cell [get_lib_cells $master_name] {
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port bus_name] eq $pin} {
        set function [$port function]
      }
    }
    $iterator finish
    if {$function ne ""} {
      break
    }
  }
  if {$function eq ""} {
    utl::error FLW 202 "eco_b0: no function for $master_name/$pin"
  }
  set inputs [function_inputs $function]
  set body [string map {! ~ * & + |} $function]
  foreach name $inputs {
    regsub -all "\\m$name\\M" $body "\$$name" body
  }
  if {[string trim $function] eq "1"} {
    set body "-1"
  }
  set procedure ::sim_[string map {/ _} $key]
  proc $procedure $inputs "expr {($body) & \$::sim_mask}"
  set cell_function($key) [list $procedure $inputs]
  return $cell_function($key)
}

# Draw a word whose bits are 1 with a probability of 1/2, 1/4, 3/4 and so on
proc random_word {} {
  global sim_width
  set word 0
  for {set bit 0} {$bit < $sim_width} {incr bit 32} {
    set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
  }
  return $word
}

proc biased_word {probability} {
  switch -- $probability {
    1/2 {return [random_word]}
    1/4 {return [expr {[random_word] & [random_word]}]}
    1/8 {return [expr {[random_word] & [random_word] & [random_word]}]}
    1/32 {return [expr {[random_word] & [random_word] & [random_word] & [random_word] & [random_word]}]}
    3/4 {return [expr {[random_word] | [random_word]}]}
    7/8 {return [expr {[random_word] | [random_word] | [random_word]}]}
    15/16 {return [expr {[random_word] | [random_word] | [random_word] | [random_word]}]}
  }
  utl::error FLW 203 "eco_b0: no word of probability $probability"
}

# Draw the low half of the patterns with one probability and the high half with another
proc split_word {low high} {
  global sim_width
  set half [expr {$sim_width / 2}]
  set half_mask [expr {(1 << $half) - 1}]
  return [expr {([biased_word $low] & $half_mask) | ([biased_word $high] & ~$half_mask)}]
}

# Give each register of the search's inputs a value
# Each entry copies the load's address in an eighth of the patterns, and the
# head lies low in one half of the patterns and high in the other, so that
# the youngest match of either half is common enough for every entry.
proc register_value {inst} {
  global register_values entry_select sim_unit sim_mask forced_registers
  set name [plain_name $inst]
  if {[info exists forced_registers($name)]} {
    return $forced_registers($name)
  }
  if {[info exists register_values($name)]} {
    return $register_values($name)
  }
  if {[regexp {^u_level_one\.entry_addr\[(\d+)\]_reg$} $name -> index] && $sim_unit ne "all"} {
    set entry [expr {$index / 41}]
    set bit [expr {$index % 41}]
    if {![info exists entry_select($entry)]} {
      set entry_select($entry) [biased_word 1/8]
    }
    set load [register_value [require_inst "load_addr\[[expr {$sim_unit * 41 + $bit}]\]_reg"]]
    set select $entry_select($entry)
    set value [expr {($load & $select) | ([random_word] & ~$select & $sim_mask)}]
  } elseif {[regexp {^u_level_one\.count\[} $name]} {
    set value [biased_word 1/8]
  } elseif {[regexp {^u_level_one\.entry_mask\[} $name]} {
    set value [biased_word 7/8]
  } elseif {[regexp {^load_mask\[} $name]} {
    set value [biased_word 1/4]
  } elseif {[regexp {^u_level_one\.entry_valid\[} $name]} {
    set value [biased_word 7/8]
  } elseif {[regexp {^load_valid\[} $name]} {
    set value [biased_word 7/8]
  } elseif {$name eq "port_rst_n_reg"} {
    set value [biased_word 15/16]
  } elseif {$name eq "u_level_one.head\[4\]_reg"} {
    set value [split_word 1/32 1/4]
  } elseif {[regexp {^u_level_one\.head\[} $name]} {
    set value [split_word 1/4 3/4]
  } else {
    set value [random_word]
  }
  set register_values($name) $value
  return $value
}

# Start a new set of patterns for the search of one load pipe
proc reset_simulation {unit seed} {
  global sim_unit sim_values register_values entry_select
  set sim_unit $unit
  expr {srand($seed)}
  array unset sim_values
  array unset register_values
  array unset entry_select
  array set sim_values {}
  array set register_values {}
}

# Cells of other units end the simulated cone unless they only buffer or invert
proc outside_unit {inst} {
  global sim_unit
  if {$sim_unit eq "all"} {
    return 0
  }
  set name [plain_name $inst]
  if {[string first "gen_search\[$sim_unit\]." $name] == 0} {
    return 0
  }
  return [regexp {^(u_|gen_)} $name]
}

proc sim_net {net} {
  global sim_values sim_mask
  if {[info exists sim_values($net)]} {
    return $sim_values($net)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set value [expr {[llength [$net getBTerms]] > 0 ? [random_word] : 0}]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      set value [random_word]
    } elseif {[is_sequential $master]} {
      if {$pin eq "QN"} {
        set value [expr {~[register_value $inst] & $sim_mask}]
      } elseif {$pin eq "Q"} {
        set value [register_value $inst]
      } else {
        set value 0
      }
    } elseif {[outside_unit $inst] && ![is_buffer $inst] && ![is_inverter $inst]} {
      set value [random_word]
    } else {
      lassign [cell_function [$master getName] $pin] procedure inputs
      set arguments {}
      foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        lappend arguments [expr {$input_net eq "NULL" ? 0 : [sim_net $input_net]}]
      }
      set value [$procedure {*}$arguments]
    }
  }
  set sim_values($net) $value
  return $value
}

# Compute the search's internal functions from the register values, as the RTL does
proc register_word {name} {
  return [register_value [require_inst $name]]
}

proc search_model {unit} {
  global sim_mask
  set mask $sim_mask
  set load_valid [register_word "load_valid\[$unit\]_reg"]
  set reset_free [register_word port_rst_n_reg]
  for {set bit 0} {$bit < 41} {incr bit} {
    set load_addr($bit) [register_word "load_addr\[[expr {$unit * 41 + $bit}]\]_reg"]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set load_mask($bit) [register_word "load_mask\[[expr {$unit * 8 + $bit}]\]_reg"]
  }
  for {set bit 0} {$bit < 10} {incr bit} {
    set load_age($bit) [register_word "load_age\[[expr {$unit * 10 + $bit}]\]_reg"]
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    set head($bit) [register_word "u_level_one.head\[$bit\]_reg"]
  }

  # Compare the load against every entry
  for {set entry 0} {$entry < 16} {incr entry} {
    set valid [register_word "u_level_one.entry_valid\[$entry\]_reg"]
    set data_valid($entry) [register_word "u_level_one.entry_data_valid\[$entry\]_reg"]
    set same_address $mask
    for {set bit 0} {$bit < 41} {incr bit} {
      set stored [register_word "u_level_one.entry_addr\[[expr {$entry * 41 + $bit}]\]_reg"]
      set same_address [expr {$same_address & ~($stored ^ $load_addr($bit))}]
    }
    set overlap 0
    set covers $mask
    for {set bit 0} {$bit < 8} {incr bit} {
      set stored [register_word "u_level_one.entry_mask\[[expr {$entry * 8 + $bit}]\]_reg"]
      set overlap [expr {$overlap | ($stored & $load_mask($bit))}]
      set covers [expr {$covers & ($stored | ~$load_mask($bit))}]
    }
    set borrow 0
    set differs 0
    for {set bit 0} {$bit < 10} {incr bit} {
      set stored [register_word "u_level_one.entry_age\[[expr {$entry * 10 + $bit}]\]_reg"]
      set differs [expr {$differs | ($stored ^ $load_age($bit))}]
      if {$bit < 9} {
        set borrow [expr {(~$load_age($bit) & $stored) | (~($load_age($bit) ^ $stored) & $borrow)}]
      } else {
        set top_differs [expr {$stored ^ $load_age($bit)}]
      }
    }
    set older [expr {$differs & ~($top_differs ^ $borrow)}]
    set match($entry) [expr {$valid & $older & $same_address & $overlap & $mask}]
    set mask_covers($entry) [expr {$covers & $mask}]

    # Take entries at or above the head as the upper half
    set upper_half 0
    for {set index 0} {$index <= $entry} {incr index} {
      set equal $mask
      for {set bit 0} {$bit < 5} {incr bit} {
        set equal [expr {$equal & (($index >> $bit) & 1 ? $head($bit) : ~$head($bit))}]
      }
      set upper_half [expr {$upper_half | $equal}]
    }
    set upper($entry) [expr {$match($entry) & $upper_half & $mask}]
    set lower($entry) [expr {$match($entry) & ~$upper_half & $mask}]
  }

  # Keep the youngest match of each half
  set lower_any 0
  for {set entry 0} {$entry < 16} {incr entry} {
    set lower_any [expr {$lower_any | $lower($entry)}]
  }
  set model [dict create lower_any $lower_any reset_load [expr {$reset_free & $load_valid}]]
  set found 0
  set slot {0 0 0 0}
  for {set entry 0} {$entry < 16} {incr entry} {
    set lower_younger 0
    set upper_younger 0
    for {set other [expr {$entry + 1}]} {$other < 16} {incr other} {
      set lower_younger [expr {$lower_younger | $lower($other)}]
      set upper_younger [expr {$upper_younger | $upper($other)}]
    }
    set lower_youngest [expr {$lower($entry) & ~$lower_younger & $mask}]
    set upper_youngest [expr {$upper($entry) & ~$upper_younger & $mask}]
    set covered [expr {$data_valid($entry) & $mask_covers($entry)}]
    set waiting [expr {~$data_valid($entry) & $mask_covers($entry) & $mask}]
    dict set model take_lower$entry [expr {$lower_youngest & $covered}]
    dict set model take_upper$entry [expr {$upper_youngest & $covered}]
    dict set model take_upper_only$entry [expr {$upper_youngest & $covered & ~$lower_any & $mask}]
    dict set model pending_lower$entry [expr {$lower_youngest & $waiting}]
    dict set model pending_upper$entry [expr {$upper_youngest & $waiting}]
    dict set model pending_upper_only$entry [expr {$upper_youngest & $waiting & ~$lower_any & $mask}]
    set pending [expr {($lower_youngest | ($upper_youngest & ~$lower_any)) & $waiting & $mask}]
    dict set model pending$entry $pending
    dict set model pending_reset$entry [expr {$pending & $reset_free & $load_valid}]
    set found [expr {$found | $pending}]
    for {set bit 0} {$bit < 4} {incr bit} {
      if {($entry >> $bit) & 1} {
        lset slot $bit [expr {[lindex $slot $bit] | $pending}]
      }
    }
  }
  dict set model found $found
  dict set model slot $slot
  return $model
}

# Evaluate a cell output with some inputs fixed, as a truth table over the rest
# The table's row r sets live input k to bit k of r.
proc reduced_table {master_name pin fixed live} {
  global sim_mask
  lassign [cell_function $master_name $pin] procedure inputs
  set rows [expr {1 << [llength $live]}]
  set table_mask [expr {(1 << $rows) - 1}]
  set arguments {}
  foreach input $inputs {
    if {[dict exists $fixed $input]} {
      lappend arguments [expr {[dict get $fixed $input] ? $table_mask : 0}]
    } else {
      set k [lsearch -exact $live $input]
      if {$k < 0} {
        utl::error FLW 204 "eco_b0: input $input of $master_name is neither fixed nor live"
      }
      lappend arguments [table_column $k $rows]
    }
  }
  set saved $sim_mask
  set sim_mask $table_mask
  set table [$procedure {*}$arguments]
  set sim_mask $saved
  return [list $table $table_mask]
}

proc table_column {k rows} {
  set column 0
  for {set row 0} {$row < $rows} {incr row} {
    if {($row >> $k) & 1} {
      set column [expr {$column | (1 << $row)}]
    }
  }
  return $column
}

# Return clauses of up to three literals whose AND is the table, or "none"
proc table_clauses {table table_mask count} {
  if {$table == $table_mask} {
    return {}
  }
  set rows [expr {1 << $count}]
  set literals {}
  for {set k 0} {$k < $count} {incr k} {
    set column [table_column $k $rows]
    lappend literals [list $k 0 $column] [list $k 1 [expr {~$column & $table_mask}]]
  }
  set clauses {}
  set product $table_mask
  foreach size {1 2 3} {
    foreach clause [literal_subsets $literals $size] {
      set sum 0
      set variables {}
      foreach literal $clause {
        set sum [expr {$sum | [lindex $literal 2]}]
        lappend variables [lindex $literal 0]
      }
      if {[llength [lsort -unique $variables]] < $size || ($table & ~$sum & $table_mask) != 0} {
        continue
      }
      set implied 0
      foreach kept $clauses {
        if {[llength [lsearch -all -inline -not -exact [lmap l $kept {lrange $l 0 1}] {*}{}]] > 0} {
          set subset 1
          foreach literal $kept {
            if {[lsearch -exact [lmap l $clause {lrange $l 0 1}] [lrange $literal 0 1]] < 0} {
              set subset 0
            }
          }
          if {$subset} {
            set implied 1
          }
        }
      }
      if {!$implied} {
        lappend clauses $clause
        set product [expr {$product & $sum}]
      }
    }
  }
  if {$product != $table} {
    return none
  }
  return [lmap clause $clauses {lmap literal $clause {lrange $literal 0 1}}]
}

proc literal_subsets {literals size} {
  if {$size == 0} {
    return [list {}]
  }
  set subsets {}
  for {set i 0} {$i <= [llength $literals] - $size} {incr i} {
    foreach rest [literal_subsets [lrange $literals [expr {$i + 1}] end] [expr {$size - 1}]] {
      lappend subsets [concat [list [lindex $literals $i]] $rest]
    }
  }
  return $subsets
}

# Entries whose data-valid register, and bits whose entry data registers, lie
# in the cone of a net, as two bit masks
proc leaf_dependence {net} {
  global dependence
  if {[info exists dependence($net)]} {
    return $dependence($net)
  }
  set dependence($net) {0 0}
  set valid 0
  set data 0
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_sequential $master]} {
      set name [plain_name $inst]
      if {[regexp {^u_level_one\.entry_data_valid\[(\d+)\]_reg$} $name -> entry]} {
        set valid [expr {1 << $entry}]
      } elseif {[regexp {^u_level_one\.entry_data\[(\d+)\]_reg$} $name -> index]} {
        set data [expr {1 << ($index % 64)}]
      }
    } elseif {![$master isBlock] && !([outside_unit $inst] && ![is_buffer $inst] && ![is_inverter $inst])} {
      foreach iterm [signal_iterms $inst INPUT] {
        set input [$iterm getNet]
        if {$input ne "NULL"} {
          lassign [leaf_dependence $input] input_valid input_data
          set valid [expr {$valid | $input_valid}]
          set data [expr {$data | $input_data}]
        }
      }
    }
  }
  set dependence($net) [list $valid $data]
  return $dependence($net)
}

# Index the small cells of the search flavour by truth table and pin order,
# so that a gate left with fewer live inputs can be rebuilt from a smaller cell
set remap_cells {
  INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 AND3x1 OR3x1 NAND3x1 NOR3x1 AO21x1
  AOI21x1 OA21x2 OAI21x1 MAJx2 AND4x1 OR4x1 AO22x1 AOI22x1 OA22x2 OAI22x1 AO211x2
  AOI211x1 OA211x2 AO31x2 OA31x2 AND5x1 OR5x1 AO221x1 AOI221x1 OA221x2 AO32x1
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

proc remap_index {} {
  global remap_cells remap_table
  if {[array exists remap_table]} {
    return
  }
  array set remap_table {}
  foreach base $remap_cells {
    set master [search_master $base]
    lassign [cell_function $master Y] procedure inputs
    foreach order [permutations $inputs] {
      lassign [reduced_table $master Y {} $order] table
      set key [llength $order],$table
      if {![info exists remap_table($key)]} {
        set remap_table($key) [list $master $order]
      }
    }
  }
}

# Return {master pins} of the smallest cell with a truth table, or ""
proc remap_cell {table count} {
  global remap_table
  remap_index
  if {[info exists remap_table($count,$table)]} {
    return $remap_table($count,$table)
  }
  return ""
}

# Derive nets under a substitution. A context "E" inverts entry E's data-valid
# register and "E=1" holds it at 1; "E/B" or "E=1/B" also sets data bit B of
# entry E to 1 and of every other entry to 0. A trial run counts the cells it
# would add without adding them, so that the cheapest of several equal terms
# can be chosen.
set derive_trial 0
set trial_cells 0
set trial_index 0

proc is_trial_net {net} {
  return [string match trial* $net]
}

proc is_constant {net} {
  return [expr {$net in {constant0 constant1}}]
}

proc context_parts {context} {
  if {![regexp {^(\d+)(=1)?(?:/(\d+))?$} $context -> entry held bit]} {
    utl::error FLW 206 "eco_b0: bad derivation context $context"
  }
  return [list $entry [expr {$held ne ""}] $bit]
}

proc affected {net context} {
  if {[is_trial_net $net] || [is_constant $net]} {
    return 0
  }
  lassign [context_parts $context] entry held bit
  lassign [leaf_dependence $net] valid data
  return [expr {(($valid >> $entry) & 1) || ($bit ne "" && (($data >> $bit) & 1))}]
}

proc make_cell {master_name inputs output_pin} {
  global derive_trial trial_cells trial_index made_cells
  regsub {x[0-9p]+(f|DC)?_ASAP7} $master_name {_ASAP7} kind
  set key [list $derive_trial $kind $output_pin $inputs]
  if {[info exists made_cells($key)]} {
    return $made_cells($key)
  }
  if {$derive_trial && [info exists made_cells([lreplace $key 0 0 0])]} {
    return $made_cells([lreplace $key 0 0 0])
  }
  if {$derive_trial} {
    incr trial_cells
    set net trial[incr trial_index]
  } else {
    set net [new_cell $master_name $inputs $output_pin]
  }
  global logic_levels
  set level 0
  foreach {pin source} $inputs {
    set level [expr {max($level, [logic_level $source] + 1)}]
  }
  set logic_levels($net) $level
  set made_cells($key) $net
  if {[llength $inputs] > 0} {
    global made_function
    set pins [dict keys $inputs]
    lassign [reduced_table $master_name $output_pin {} $pins] table
    set made_function($net) [list $table [dict values $inputs]]
  }
  return $net
}

proc search_master {name} {
  global vt_search
  return ${name}_ASAP7_75t_[lindex $vt_search 0]
}

# Share one tie cell of each value among the derived gates
proc tie_net {value} {
  global derive_trial tie_nets tie_high_cell tie_low_cell
  set key $derive_trial,$value
  if {$derive_trial && [info exists tie_nets(0,$value)]} {
    return $tie_nets(0,$value)
  }
  if {![info exists tie_nets($key)]} {
    lassign [expr {$value ? $tie_high_cell : $tie_low_cell}] master pin
    set tie_nets($key) [make_cell $master {} $pin]
  }
  return $tie_nets($key)
}

# Return a net that already carries the complement of a net, or "", through buffers
proc existing_complement {net} {
  global derive_trial complements
  if {[info exists complements($derive_trial,$net)]} {
    return $complements($derive_trial,$net)
  }
  if {[is_trial_net $net]} {
    return ""
  }
  set root $net
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $root]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set root [[lindex [signal_iterms [$driver getInst] INPUT] 0] getNet]
  }
  set driver [net_driver $root]
  if {$driver ne "NULL" && [is_inverter [$driver getInst]]} {
    return [[lindex [signal_iterms [$driver getInst] INPUT] 0] getNet]
  }
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set output [lindex [signal_iterms $inst OUTPUT] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[is_inverter $inst]} {
        return [$output getNet]
      }
      if {[is_buffer $inst]} {
        lappend frontier [$output getNet]
      }
    }
  }
  return ""
}

proc complement_net {net} {
  global derive_trial complements
  if {[is_constant $net]} {
    return [expr {$net eq "constant0" ? "constant1" : "constant0"}]
  }
  set key $derive_trial,$net
  if {[info exists complements($key)]} {
    return $complements($key)
  }
  if {$derive_trial && [info exists complements(0,$net)]} {
    return $complements(0,$net)
  }
  global made_function
  set result ""
  if {[info exists made_function($net)]} {
    lassign $made_function($net) table nets
    set table_mask [expr {(1 << (1 << [llength $nets])) - 1}]
    set remapped [remap_cell [expr {~$table & $table_mask}] [llength $nets]]
    if {$remapped ne "" && [llength $nets] > 1} {
      lassign $remapped master pins
      set inputs {}
      foreach pin $pins source $nets {
        lappend inputs $pin $source
      }
      set result [make_cell $master $inputs Y]
    }
  }
  if {$result eq "" && ![is_trial_net $net]} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_inverter [$driver getInst]]} {
      set result [[lindex [signal_iterms [$driver getInst] INPUT] 0] getNet]
    }
    foreach iterm [$net getITerms] {
      if {$result eq "" && [[$iterm getMTerm] getIoType] eq "INPUT" && [is_inverter [$iterm getInst]]} {
        set output [[lindex [signal_iterms [$iterm getInst] OUTPUT] 0] getNet]
        if {$output ne "NULL"} {
          set result $output
        }
      }
    }
  }
  if {$result eq ""} {
    set result [make_cell [search_master INVx1] [list A $net] Y]
  }
  set complements($key) $result
  return $result
}

# Return 0 or 1 when a list of items is constant, else ""
proc items_constant {items} {
  set all_one 1
  foreach item $items {
    if {[lindex $item 0] ne "constant"} {
      set all_one 0
    } elseif {[lindex $item 1] == 0} {
      return 0
    }
  }
  return [expr {$all_one ? 1 : ""}]
}

# Return the items of the complement of an AND of items
proc negate_items {items} {
  set constant [items_constant $items]
  if {$constant ne ""} {
    return [list [list constant [expr {1 - $constant}]]]
  }
  if {[llength $items] == 1} {
    set item [lindex $items 0]
    switch -- [lindex $item 0] {
      negated {return [lindex $item 1]}
      literal {return [list [list literal [lindex $item 1] [expr {1 - [lindex $item 2]}]]]}
    }
  }
  return [list [list negated $items]]
}

# Express a derived net as an AND of items: {literal net inverted},
# {any {{net inverted} ...}}, {negated items} or {constant value}. Gates that
# only AND their derived inputs, or those inputs' complements, with clauses of
# the other inputs are folded into the items, and so are their complements.
proc derived_items {net context} {
  global derive_trial derived_items_memo
  set key $derive_trial,$net,$context
  if {[info exists derived_items_memo($key)]} {
    return $derived_items_memo($key)
  }
  if {![affected $net $context]} {
    set items [list [list literal $net 0]]
  } else {
    lassign [context_parts $context] entry held bit
    set driver [net_driver $net]
    set inst [$driver getInst]
    set inverted [expr {[[$driver getMTerm] getName] eq "QN"}]
    if {[is_sequential [$inst getMaster]]} {
      if {[regexp {^u_level_one\.entry_data\[(\d+)\]_reg$} [plain_name $inst] -> index]} {
        set items [list [list constant [expr {($index / 64 == $entry) ^ $inverted}]]]
      } elseif {$held} {
        set items [list [list constant [expr {1 ^ $inverted}]]]
      } else {
        set items [list [list literal $net 1]]
      }
    } elseif {[is_buffer $inst]} {
      set items [derived_items [[lindex [signal_iterms $inst INPUT] 0] getNet] $context]
    } elseif {[is_inverter $inst]} {
      set items [negate_items [derived_items [[lindex [signal_iterms $inst INPUT] 0] getNet] $context]]
    } else {
      set items [fold_gate $inst [[$driver getMTerm] getName] $context]
    }
  }
  set derived_items_memo($key) $items
  return $items
}

proc fold_gate {inst pin context} {
  set master_name [[$inst getMaster] getName]
  set fixed [dict create]
  set dependent {}
  set others {}
  foreach iterm [signal_iterms $inst INPUT] {
    set name [[$iterm getMTerm] getName]
    set input [$iterm getNet]
    if {$input ne "NULL" && [affected $input $context]} {
      set items($name) [derived_items $input $context]
      set constant [items_constant $items($name)]
      if {$constant ne ""} {
        dict set fixed $name $constant
      } else {
        lappend dependent $name
      }
    } else {
      lappend others $name
    }
  }
  set live [concat $dependent $others]
  lassign [reduced_table $master_name $pin $fixed $live] table table_mask
  if {$table == 0 || $table == $table_mask} {
    return [list [list constant [expr {$table != 0}]]]
  }

  # Pass a single input straight through, or its complement
  set rows [expr {1 << [llength $live]}]
  for {set k 0} {$k < [llength $live]} {incr k} {
    set column [table_column $k $rows]
    set name [lindex $live $k]
    set source_items [expr {$name in $dependent ? $items($name) :
      [list [list literal [[$inst findITerm $name] getNet] 0]]}]
    if {$table == $column} {
      return $source_items
    }
    if {$table == (~$column & $table_mask)} {
      return [negate_items $source_items]
    }
  }

  # Fold the gate, or its complement, where it ANDs its derived inputs or
  # their complements with clauses of the others
  foreach complemented {0 1} {
    set function [expr {$complemented ? ~$table & $table_mask : $table}]
    set folded [fold_table $inst $function $live $dependent $others [array get items]]
    if {$folded ne "none"} {
      return [expr {$complemented ? [negate_items $folded] : $folded}]
    }
  }

  # Rebuild the gate from the smallest cell with its reduced function, or else
  # copy it with its derived inputs and tie the constant ones
  set remapped [remap_cell $table [llength $live]]
  if {$remapped ne ""} {
    lassign $remapped master pins
    set inputs {}
    foreach pin $pins name $live {
      lappend inputs $pin [expr {$name in $dependent ? [and_of_items $items($name)] :
        [[$inst findITerm $name] getNet]}]
    }
    return [list [list literal [make_cell $master $inputs Y] 0]]
  }
  set inputs {}
  foreach iterm [signal_iterms $inst INPUT] {
    set name [[$iterm getMTerm] getName]
    if {[dict exists $fixed $name]} {
      lappend inputs $name [tie_net [dict get $fixed $name]]
    } elseif {$name in $dependent} {
      lappend inputs $name [and_of_items $items($name)]
    } else {
      lappend inputs $name [$iterm getNet]
    }
  }
  return [list [list literal [make_cell $master_name $inputs $pin] 0]]
}

proc fold_table {inst table live dependent others item_list} {
  array set items $item_list
  if {[llength $dependent] == 0 || [llength $others] == 0 && [llength $dependent] == 1} {
    return none
  }
  set rows [expr {1 << [llength $live]}]
  set table_mask [expr {(1 << $rows) - 1}]
  set enabling [dict create]
  for {set k 0} {$k < [llength $dependent]} {incr k} {
    set column [table_column $k $rows]
    if {($table & ~$column & $table_mask) == 0} {
      dict set enabling $k 1
    } elseif {($table & $column) == 0} {
      dict set enabling $k 0
    } else {
      return none
    }
  }

  # Read the clauses of the others with every derived input enabling
  set count [llength $others]
  set other_rows [expr {1 << $count}]
  set high 0
  for {set row 0} {$row < $other_rows} {incr row} {
    set full $row
    set full [expr {$row << [llength $dependent]}]
    dict for {k value} $enabling {
      set full [expr {$full | ($value << $k)}]
    }
    if {($table >> $full) & 1} {
      set high [expr {$high | (1 << $row)}]
    }
  }
  set clauses [table_clauses $high [expr {(1 << $other_rows) - 1}] $count]
  if {$clauses eq "none"} {
    return none
  }
  set result {}
  for {set k 0} {$k < [llength $dependent]} {incr k} {
    set path_items $items([lindex $dependent $k])
    lappend result {*}[expr {[dict get $enabling $k] ? $path_items : [negate_items $path_items]}]
  }
  foreach clause $clauses {
    set group [lmap literal $clause {
      list [[$inst findITerm [lindex $others [lindex $literal 0]]] getNet] [lindex $literal 1]
    }]
    if {[llength $group] == 1} {
      lappend result [list literal {*}[lindex $group 0]]
    } else {
      lappend result [list any $group]
    }
  }
  return $result
}

proc derived_net {net context} {
  return [and_of_items [derived_items $net $context]]
}

# Count the gates from the registers to a net, which orders the inputs of
# the AND and OR trees so that the latest input passes the fewest gates
proc logic_level {net} {
  global logic_levels
  if {[info exists logic_levels($net)]} {
    return $logic_levels($net)
  }
  if {[is_constant $net]} {
    return 0
  }
  set logic_levels($net) 0
  set level 0
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_sequential $master]
        && !([outside_unit $inst] && ![is_buffer $inst] && ![is_inverter $inst])} {
      foreach iterm [signal_iterms $inst INPUT] {
        if {[$iterm getNet] ne "NULL"} {
          set level [expr {max($level, [logic_level [$iterm getNet]] + 1)}]
        }
      }
    }
  }
  set logic_levels($net) $level
  return $level
}

proc by_level {nets} {
  return [lmap pair [lsort -integer -index 0 [lmap net $nets {list [logic_level $net] $net}]] {lindex $pair 1}]
}

# Build the AND of items from the AND and OR-AND cells of the search flavour
proc and_of_items {items} {
  set inputs {}
  set negatives {}
  set groups {}
  foreach item $items {
    switch -- [lindex $item 0] {
      constant {
        if {[lindex $item 1] == 0} {
          return constant0
        }
        continue
      }
      negated {
        set net [complement_net [and_of_items [lindex $item 1]]]
      }
      literal {
        lassign $item - net inverted
        if {$inverted && ![is_constant $net]} {
          set complement [existing_complement $net]
          if {$complement eq ""} {
            if {$net ni $negatives} {
              lappend negatives $net
            }
            continue
          }
          set net $complement
        } elseif {$inverted} {
          set net [complement_net $net]
        }
      }
      any {
        # An OR of complements without complements at hand is one NAND cell
        set literals [lindex $item 1]
        set bare [lmap literal $literals {
          expr {[lindex $literal 1] && [existing_complement [lindex $literal 0]] eq "" ? 1 : [continue]}
        }]
        if {[llength $literals] in {2 3} && [llength $bare] == [llength $literals]} {
          set connections {}
          foreach pin {A B C} literal $literals {
            if {$literal ne ""} {
              lappend connections $pin [lindex $literal 0]
            }
          }
          set net [make_cell [search_master [dict get {2 NAND2x1 3 NAND3x1} [llength $literals]]] \
            $connections Y]
        } else {
          set group {}
          foreach literal $literals {
            lassign $literal net inverted
            lappend group [expr {$inverted ? [complement_net $net] : $net}]
          }
          if {"constant1" ni $group} {
            lappend groups [lsearch -all -inline -not -exact $group constant0]
          }
          continue
        }
      }
    }
    if {$net eq "constant0"} {
      return constant0
    }
    if {$net ne "constant1" && $net ni $inputs} {
      lappend inputs $net
    }
  }

  # Take complemented inputs three and two at a time through NOR cells
  while {[llength $negatives] > 1} {
    set chunk [lrange $negatives 0 [expr {[llength $negatives] == 4 ? 1 : 2}]]
    set negatives [lrange $negatives [llength $chunk] end]
    set master [dict get {2 NOR2x1 3 NOR3x1} [llength $chunk]]
    set connections {}
    foreach pin {A B C} net $chunk {
      if {$net ne ""} {
        lappend connections $pin $net
      }
    }
    lappend inputs [make_cell [search_master $master] $connections Y]
  }
  if {[llength $negatives] == 1} {
    lappend inputs [complement_net [lindex $negatives 0]]
  }
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] == 2 && [llength $inputs] >= 2} {
      set net [make_cell [search_master OA211x2] [list A1 [lindex $group 0] A2 [lindex $group 1] \
        B [lindex $inputs 0] C [lindex $inputs 1]] Y]
      set inputs [lrange $inputs 2 end]
    } elseif {[llength $group] == 2 && [llength [lindex $groups 0]] == 2} {
      set other [lindex $groups 0]
      set groups [lrange $groups 1 end]
      set net [make_cell [search_master OA22x2] [list A1 [lindex $group 0] A2 [lindex $group 1] \
        B1 [lindex $other 0] B2 [lindex $other 1]] Y]
    } elseif {[llength $group] == 2 && [llength $inputs] == 1} {
      set net [make_cell [search_master OA21x2] [list A1 [lindex $group 0] A2 [lindex $group 1] \
        B [lindex $inputs 0]] Y]
      set inputs {}
    } elseif {[llength $group] == 3 && [llength $inputs] >= 1} {
      set net [make_cell [search_master OA31x2] [list A1 [lindex $group 0] A2 [lindex $group 1] \
        A3 [lindex $group 2] B1 [lindex $inputs 0]] Y]
      set inputs [lrange $inputs 1 end]
    } else {
      set net [or_of_nets $group]
    }
    lappend inputs $net
  }
  set inputs [by_level $inputs]
  while {[llength $inputs] > 1} {
    set chunk [lrange $inputs 0 4]
    set inputs [lrange $inputs 5 end]
    set pins [lrange {A B C D E} 0 [expr {[llength $chunk] - 1}]]
    set master [dict get {2 AND2x2 3 AND3x1 4 AND4x1 5 AND5x1} [llength $chunk]]
    set connections {}
    foreach pin $pins net $chunk {
      lappend connections $pin $net
    }
    lappend inputs [make_cell [search_master $master] $connections Y]
  }
  return [expr {[llength $inputs] == 0 ? "constant1" : [lindex $inputs 0]}]
}

proc or_of_nets {nets} {
  set nets [by_level $nets]
  while {[llength $nets] > 1} {
    set chunk [lrange $nets 0 4]
    set nets [lrange $nets 5 end]
    set pins [lrange {A B C D E} 0 [expr {[llength $chunk] - 1}]]
    set master [dict get {2 OR2x2 3 OR3x1 4 OR4x1 5 OR5x1} [llength $chunk]]
    set connections {}
    foreach pin $pins net $chunk {
      lappend connections $pin $net
    }
    lappend nets [make_cell [search_master $master] $connections Y]
  }
  return [lindex $nets 0]
}

# Find the nets that an entry's data bit reaches in a search, through up to a
# number of gates, as {net depth}
proc gather_nets {net unit depth} {
  set nets {}
  set frontier [list $net]
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    while {[llength $frontier] > 0} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_sequential [$inst getMaster]] || [$inst getMaster] eq "NULL"} {
          continue
        }
        set output [lindex [signal_iterms $inst OUTPUT] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} {
          continue
        }
        if {[is_buffer $inst] || [is_inverter $inst]} {
          lappend frontier [$output getNet]
        } elseif {[string first "gen_search\[$unit\]." [plain_name $inst]] == 0} {
          lappend next [$output getNet]
          lappend nets [list [$output getNet] $level]
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return $nets
}

# Simulate nets with entry E's data bit B at 1, the other entries' at 0, and
# E's data-valid register inverted, which is the derivation context E/B
proc forced_values {unit entry bit nets} {
  global forced_registers sim_values sim_mask
  array unset sim_values
  for {set other 0} {$other < 16} {incr other} {
    set forced_registers(u_level_one.entry_data\[[expr {$other * 64 + $bit}]\]_reg) \
      [expr {$other == $entry ? $sim_mask : 0}]
  }
  set valid u_level_one.entry_data_valid\[$entry\]_reg
  set forced_registers($valid) [expr {~[register_word $valid] & $sim_mask}]
  set values {}
  foreach net $nets {
    lappend values [sim_net $net]
  }
  array unset forced_registers
  array unset sim_values
  return $values
}

# Choose the cheapest pending terms of an entry of a search
# A net that an entry's data bit reaches is derived under the context E/B.
# Where the derived net carries the pending term of one half, or of the whole
# entry, it serves the trees. An upper term that may or may not hold the
# lower-half veto is taken as lacking it, which the tree then applies again.
# A pair of half terms is taken over a whole term, because whole terms need
# OR gates of their own in every slot bit. Cells that earlier entries built
# count as free, so that the choice follows what is already there.
proc entry_terms {unit model entry} {
  global sim_mask
  set candidates {}
  foreach bit {0 32} {
    set register [require_inst "u_level_one.entry_data\[[expr {$entry * 64 + $bit}]\]_reg"]
    set found [gather_nets [[$register findITerm QN] getNet] $unit 6]
    lappend found [list [forward_data_net $unit $bit] 9]
    set nets [lsort -unique [lmap item $found {lindex $item 0}]]
    foreach net $nets value [forced_values $unit $entry $bit $nets] {
      foreach kind {pending_lower pending_upper pending_upper_only pending pending_reset} {
        set target [dict get $model $kind$entry]
        if {$value == $target} {
          lappend candidates [list $kind 0 $net $bit]
        } elseif {$value == (~$target & $sim_mask)} {
          lappend candidates [list $kind 1 $net $bit]
        }
      }
    }
  }

  # Rank the candidates of each half by their own cost
  set ranked [dict create]
  foreach candidate $candidates {
    lassign $candidate kind inverted net bit
    set half [dict get {pending_lower lower pending_upper upper pending_upper_only upper
      pending whole pending_reset whole} $kind]
    dict lappend ranked $half [list [expr {[whole_cost $net $entry/$bit] + $inverted}] $kind $inverted $net $bit]
  }
  set best [dict create]
  dict for {half list} $ranked {
    dict set ranked $half [lsort -integer -index 0 $list]
    dict set best $half [lindex [dict get $ranked $half] 0]
  }

  # Try the cheapest few of each half in pairs, counting their shared factor once
  if {[dict exists $best lower] && [dict exists $best upper]} {
    set split ""
    foreach lower [lrange [dict get $ranked lower] 0 3] {
      foreach upper [lrange [dict get $ranked upper] 0 3] {
        set cost [pair_cost [lrange $lower 1 end] [lrange $upper 1 end] $entry]
        if {$split eq "" || $cost < $split} {
          set split $cost
          set choice [dict create lower [lrange $lower 1 end] upper [lrange $upper 1 end] cost $cost]
        }
      }
    }
    return $choice
  }
  if {[dict exists $best whole]} {
    return [dict create whole [lrange [dict get $best whole] 1 end] cost [lindex [dict get $best whole] 0]]
  }
  utl::error FLW 205 "eco_b0: no pending term for entry $entry of search $unit"
}

proc forward_data_net {unit bit} {
  set register [require_inst "gen_search\[$unit\].u_search.forward_data\[$bit\]_reg"]
  return [[$register findITerm D] getNet]
}

proc clear_trial {} {
  global derive_trial trial_cells derived_items_memo complements tie_nets made_cells
  array unset derived_items_memo 1,*
  array unset complements 1,*
  array unset tie_nets 1,*
  array unset made_cells "1 *"
  set derive_trial 1
  set trial_cells 0
}

proc pair_cost {lower upper entry} {
  global derive_trial
  set derive_trial 1
  set cost [lindex [derive_pair $lower $upper $entry] 2]
  set derive_trial 0
  return $cost
}

proc whole_cost {net context} {
  global derive_trial trial_cells
  clear_trial
  derived_net $net $context
  set derive_trial 0
  return $trial_cells
}

# Build a search's wait registers' next-state nets from its pending terms
# Terms of kind pending_reset already hold the reset and load valid, the
# others are ANDed with forward_valid's next state, and terms that lack the
# lower-half veto are ANDed with the complement of the lower half's match.
proc term_group {kind} {
  return [dict get {pending_reset ready pending gated pending_lower gated
    pending_upper_only gated pending_upper vetoed} $kind]
}

proc combine_groups {ready gated vetoed reset_load lower_none} {
  set inputs $ready
  if {[llength $gated] > 0 && [llength $vetoed] > 0} {
    lappend inputs [make_cell [search_master AO32x1] [list A1 [or_of_nets $vetoed] A2 $lower_none \
      A3 $reset_load B1 [or_of_nets $gated] B2 $reset_load] Y]
  } elseif {[llength $vetoed] > 0} {
    lappend inputs [and_of_items [list [list literal [or_of_nets $vetoed] 0] \
      [list literal $lower_none 0] [list literal $reset_load 0]]]
  } elseif {[llength $gated] > 0} {
    lappend inputs [and_of_items [list [list literal [or_of_nets $gated] 0] [list literal $reset_load 0]]]
  }
  return [or_of_nets $inputs]
}

proc build_output {terms reset_load lower_none} {
  set groups [dict create ready {} gated {} vetoed {}]
  foreach term $terms {
    lassign $term kind net
    dict lappend groups [term_group $kind] $net
  }
  return [combine_groups [dict get $groups ready] [dict get $groups gated] [dict get $groups vetoed] \
    $reset_load $lower_none]
}

# Encode the slot bits of each group of terms
# Entries whose slot has both bits of a pair set (3, 7, 11 and 15 for bits 0
# and 1, 12 to 15 for bits 2 and 3) share one OR gate between the two bits,
# which saves a cell in each pair and group.
proc encode_slot {entry_terms reset_load lower_none} {
  set bit_nets {}
  foreach group {ready gated vetoed} {
    set sets {}
    for {set bit 0} {$bit < 4} {incr bit} {
      set nets {}
      dict for {entry list} $entry_terms {
        if {($entry >> $bit) & 1} {
          foreach term $list {
            lassign $term kind net
            if {[term_group $kind] eq $group && $net ni $nets} {
              lappend nets $net
            }
          }
        }
      }
      lappend sets $nets
    }
    foreach {first second} {0 1 2 3} {
      set common [lmap net [lindex $sets $first] {expr {$net in [lindex $sets $second] ? $net : [continue]}}]
      if {[llength $common] < 2} {
        continue
      }
      set shared [or_of_nets $common]
      foreach bit [list $first $second] {
        set rest [lmap net [lindex $sets $bit] {expr {$net in $common ? [continue] : $net}}]
        lset sets $bit [concat $rest [list $shared]]
      }
    }
    dict set bit_nets $group $sets
  }
  set slot {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend slot [combine_groups [lindex [dict get $bit_nets ready] $bit] \
      [lindex [dict get $bit_nets gated] $bit] [lindex [dict get $bit_nets vetoed] $bit] $reset_load $lower_none]
  }
  return $slot
}

proc build_search {unit} {
  global sim_mask derive_trial
  reset_simulation $unit 11
  set model [search_model $unit]
  set reset_load [[[require_inst "gen_search\[$unit\].u_search.forward_valid_reg"] findITerm D] getNet]

  # Choose and derive each entry's terms in turn
  set derive_trial 0
  set entry_terms [dict create]
  set cost 0
  set vetoed 0
  for {set entry 0} {$entry < 16} {incr entry} {
    set choice [entry_terms $unit $model $entry]
    incr cost [dict get $choice cost]
    if {[dict exists $choice whole]} {
      lassign [dict get $choice whole] kind inverted net bit
      set derived [derived_net $net $entry/$bit]
      if {$inverted} {
        set derived [complement_net $derived]
      }
      dict lappend entry_terms $entry [list $kind $derived]
    } else {
      lassign [derive_pair [dict get $choice lower] [dict get $choice upper] $entry] lower upper
      dict lappend entry_terms $entry [list [lindex [dict get $choice lower] 0] $lower] \
        [list [lindex [dict get $choice upper] 0] $upper]
      if {[lindex [dict get $choice upper] 0] eq "pending_upper"} {
        set vetoed 1
      }
    }
  }

  # Find the lower half's match among the search's nets, for upper terms that need its veto
  set lower_none [expr {$vetoed ? [lower_none_net $unit $model] : ""}]

  # Encode the slot bits, then take the wait flag from the slot bits and entry 0
  set slot [encode_slot $entry_terms $reset_load $lower_none]
  set wait_terms [lmap net $slot {list pending_reset $net}]
  lappend wait_terms {*}[dict get $entry_terms 0]
  set wait [build_output $wait_terms $reset_load $lower_none]
  puts "eco_b0: search $unit derives its pending terms from 16 entries, estimated at $cost cells"
  return [list $wait $slot]
}

# Derive an entry's lower and upper terms, each given as {kind inverted net bit}
# Both terms hold the entry's mask cover and its inverted data-valid flag, so
# the AND of items they have in common can be built once to feed both. Which
# of the common items go into that AND is tried in trial runs: all of them,
# all but one, or none.
proc derive_pair {lower upper entry} {
  global derive_trial trial_cells
  set saved $derive_trial
  set best ""
  foreach choice [shared_choices $lower $upper $entry] {
    clear_trial
    pair_nets $lower $upper $entry $choice
    if {$best eq "" || $trial_cells < [lindex $best 0]} {
      set best [list $trial_cells $choice]
    }
  }
  set derive_trial $saved
  set nets [pair_nets $lower $upper $entry [lindex $best 1]]
  return [list {*}$nets [lindex $best 0]]
}

# Return the choices of shared items: none, all, or all but the one at an index
proc shared_choices {lower upper entry} {
  set common [common_items $lower $upper $entry]
  set choices [list none]
  if {[llength $common] >= 2} {
    lappend choices all
  }
  if {[llength $common] >= 3} {
    for {set index 0} {$index < [llength $common]} {incr index} {
      lappend choices $index
    }
  }
  return $choices
}

proc common_items {lower upper entry} {
  lassign $lower - lower_inverted lower_net lower_bit
  lassign $upper - upper_inverted upper_net upper_bit
  set common {}
  if {$lower_inverted || $upper_inverted} {
    return $common
  }
  set upper_items [derived_items $upper_net $entry/$upper_bit]
  foreach item [derived_items $lower_net $entry/$lower_bit] {
    if {$item in $upper_items && $item ni $common && [lindex $item 0] ne "constant"} {
      lappend common $item
    }
  }
  return $common
}

proc pair_nets {lower upper entry choice} {
  lassign $lower - lower_inverted lower_net lower_bit
  lassign $upper - upper_inverted upper_net upper_bit
  set lower_items [derived_items $lower_net $entry/$lower_bit]
  set upper_items [derived_items $upper_net $entry/$upper_bit]
  set shared {}
  if {$choice ne "none"} {
    set shared [common_items $lower $upper $entry]
    if {$choice ne "all"} {
      set shared [lreplace $shared $choice $choice]
    }
  }
  if {[llength $shared] > 0} {
    set factor [list literal [and_of_items $shared] 0]
    set lower_items [concat [lmap item $lower_items {expr {$item in $shared ? [continue] : $item}}] [list $factor]]
    set upper_items [concat [lmap item $upper_items {expr {$item in $shared ? [continue] : $item}}] [list $factor]]
  }
  set nets {}
  foreach items [list $lower_items $upper_items] inverted [list $lower_inverted $upper_inverted] {
    set net [and_of_items $items]
    lappend nets [expr {$inverted ? [complement_net $net] : $net}]
  }
  return $nets
}

proc lower_none_net {unit model} {
  global block sim_mask
  set target [expr {~[dict get $model lower_any] & $sim_mask}]
  foreach inst [$block getInsts] {
    if {[string first "gen_search\[$unit\]." [plain_name $inst]] != 0 || [is_sequential [$inst getMaster]]} {
      continue
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set value [sim_net $net]
      if {$value == $target} {
        return $net
      }
      if {$value == [dict get $model lower_any]} {
        set positive $net
      }
    }
  }
  if {[info exists positive]} {
    return [complement_net $positive]
  }
  utl::error FLW 207 "eco_b0: no net of search $unit carries the lower half's match"
}

# Check the new next-state nets on fresh patterns
proc check_search {unit wait slot} {
  global sim_mask
  reset_simulation $unit 29
  set model [search_model $unit]
  set reset_load [dict get $model reset_load]
  set failures 0
  if {[sim_net $wait] != ([dict get $model found] & $reset_load)} {
    puts "check: FAIL search $unit: the wait flag's next state differs from the RTL's"
    incr failures
  }
  foreach net $slot expected [dict get $model slot] bit {0 1 2 3} {
    if {[sim_net $net] != ($expected & $reset_load)} {
      puts "check: FAIL search $unit: wait index bit $bit's next state differs from the RTL's"
      incr failures
    }
  }
  if {$failures == 0} {
    puts "check: search $unit wait registers match the RTL on $::sim_width fresh patterns"
  }
  return $failures
}

# Net on a register's pin
proc register_net {name pin} {
  return [[[require_inst $name] findITerm $pin] getNet]
}

proc logic_master {name} {
  global vt_logic
  return ${name}_ASAP7_75t_[lindex $vt_logic 0]
}

# Put a new net between a register's QN and its loads, keeping the scan
# input of the next chain flop on the register itself
proc split_output {register} {
  global block
  set qn [[require_inst $register] findITerm QN]
  set loads_net [$qn getNet]
  set own_net [odb::dbNet_create $block "[$loads_net getName]_b0_own"]
  $qn disconnect
  $qn connect $own_net
  foreach load [scan_inputs_behind $loads_net] {
    $load disconnect
    $load connect $own_net
  }
  return [list $own_net $loads_net]
}

# Scan inputs on a net, or behind buffers on it
proc scan_inputs_behind {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[is_buffer $inst]} {
      set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_inputs_behind $output]
      }
    }
  }
  return $loads
}

# Put a multiplexer in front of a register's D pin, taking value where select is 1
proc select_into {register select select_complement value} {
  global block
  set d [[require_inst $register] findITerm D]
  set old [$d getNet]
  $d disconnect
  if {$value eq "constant0"} {
    set net [new_cell [logic_master AND2x2] [list A $old B $select_complement] Y]
  } else {
    set net [new_cell [logic_master AO22x1] [list A1 $select A2 $value B1 $select_complement B2 $old] Y]
  }
  $d connect $net
}

# Find a net of the synthesized netlist in the database
# Placement removes synthesis buffers, and the net on a removed buffer's
# output then goes by the name of the net on its input.
proc find_signal {name} {
  global block synth_netlist synth_statements
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net ne "NULL" && [net_driver $net] ne "NULL"} {
      return $net
    }
    if {![info exists synth_statements]} {
      set file [open $synth_netlist]
      set synth_statements [split [read $file] ";"]
      close $file
    }
    set found ""
    foreach statement $synth_statements {
      if {[string first ".Y($name)" [string map {"\\" "" " " "" "\n" ""} $statement]] >= 0} {
        set found $statement
        break
      }
    }
    if {$found eq "" || ![regexp {^\s*(BUF\S*)\s+\S+\s*\(} $found]
        || ![regexp {\.A\(\s*\\?([^ )]+)\s*\)} $found -> name]} {
      break
    }
  }
  utl::error FLW 208 "eco_b0: no net $name in the database"
}

proc build_level_one {} {
  global block
  set allocate_at_head [find_signal head_allocate]
  set spill [find_signal spill]
  set take [find_signal level_one_take]
  set free [find_signal level_one_free]

  # Take port_rst_n from an inverter of its own
  # A0's inverter of the register drives the reset tree, which is late at the
  # filter's clock gates, so the selects below stay off it.
  set running [new_cell [logic_master INVx1] [list A [register_net port_rst_n_reg QN]] Y]

  # Drive the change's selects through a buffer and an inverter of their own
  # A0's allocate-at-head gate is a small cell late in the allocate path, and
  # some twenty more loads on it would slow every path through it.
  set allocate_at_head [new_cell [logic_master BUFx4] [list A $allocate_at_head] Y]
  set not_allocating [new_cell [logic_master INVx2] [list A $allocate_at_head] Y]

  # Simulate the level one, with the spill, take and free drawn at random
  reset_simulation all 17
  global control_values
  set control_values {}
  foreach net [list $spill $take $free] {
    lappend control_values $net [random_word]
  }
  restart_values

  # Allocate at the age's slot into an empty level one
  # Every load of tail takes the slot instead, which equals tail except when
  # an allocate finds the level one empty. The RTL uses tail only there.
  set slots {}
  for {set bit 0} {$bit < 5} {incr bit} {
    lassign [split_output "u_level_one.tail\[$bit\]_reg"] own late
    set age [expr {$bit < 4 ? [register_net "store_age\[$bit\]_reg" QN] : ""}]
    slot_cell $allocate_at_head $not_allocating $age $own $late
    lappend slots [list $own $late $age]
  }

  # Select the slot by the count test alone on the loads away from tail's next state
  # The allocate arrives late, while the count test is early, and the decode of
  # the allocated entry uses the slot only under an allocate. Only the pins
  # near tail's D pins, where tail holds its value without an allocate, keep
  # the select by the allocate. Simulation of tail's next state decides each bit.
  lassign [level_one_empty] empty occupied
  set tail_d [lmap bit {0 1 2 3 4} {register_net "u_level_one.tail\[$bit\]_reg" D}]
  restart_values
  set expected [lmap net $tail_d {sim_net $net}]
  foreach slot $slots {
    lassign $slot own late age
    set near [near_pins $tail_d $late]
    set early [odb::dbNet_create $block "[$late getName]_early"]
    foreach iterm [$late getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && $iterm ni $near} {
        $iterm disconnect
        $iterm connect $early
      }
    }
    slot_cell $empty $occupied $age $own $early
    restart_values
    if {[lmap net $tail_d {sim_net $net}] eq $expected} {
      if {[llength [$late getITerms]] == 1} {
        remove_driver $late
      }
      puts "eco_b0: [$late getName] keeps the select by the allocate on [llength $near] pins"
      continue
    }
    foreach iterm [$early getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $late
      }
    }
    remove_driver $early
    restart_values
    puts "eco_b0: [$late getName] keeps the select by the allocate on every pin"
  }

  # Point head, head_plus and the drain pointer at the new store
  # Each register takes the new value in place of its own in the hold term of
  # its next state, so that A0's reset and pop logic keep their priority. A
  # register without such a term takes a select in front of its D pin, which
  # must hold port_rst_n as well, since the store's valid flag is not reset.
  # The allocate is drawn at random too from here on, because tail's choices,
  # which compare against its derived value, are made.
  lappend control_values [find_signal head_allocate] [random_word]
  restart_values
  set controls [dict create running $running spill $spill allocate $allocate_at_head \
    head $free drain $take]
  for {set bit 0} {$bit < 5} {incr bit} {
    set age [list constant0 constant1]
    if {$bit < 4} {
      set age_complement [register_net "store_age\[$bit\]_reg" QN]
      set age [list [buffered_copy [existing_complement $age_complement]] $age_complement]
      if {[lindex $age 0] eq ""} {
        utl::error FLW 210 "eco_b0: no net carries store_age\[$bit\]"
      }
    }
    set tail_next [list constant0 constant1]
    if {$bit < 4} {
      set tail_next [list [register_net "u_level_one.tail\[$bit\]_reg" D] ""]
    }
    load_at_allocate "u_level_one.head\[$bit\]_reg" $age head $controls $not_allocating
    load_at_allocate "u_level_one.head_plus\[$bit\]_reg" $tail_next head $controls $not_allocating
    if {[find_inst "u_level_one.drain_pointer\[$bit\]_reg"] ne "NULL"} {
      load_at_allocate "u_level_one.drain_pointer\[$bit\]_reg" $age drain $controls $not_allocating
    }
  }
}

# Return the output of a buffer on a net, or the net itself
# The age's inverter starts the allocate path, so the selects take their age
# from a buffer behind it where A0 has one.
proc buffered_copy {net} {
  if {$net eq ""} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_buffer $inst]} {
      return [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
    }
  }
  return $net
}

# Drive a net with the slot's bit, or its complement as on tail's QN
proc slot_cell {select hold age own net} {
  if {$age ne ""} {
    new_cell [logic_master AO22x1] [list A1 $select A2 $age B1 $hold B2 $own] Y $net
  } else {
    new_cell [logic_master OR2x2] [list A $select B $own] Y $net
  }
}

proc remove_driver {net} {
  global new_cells
  set inst [[net_driver $net] getInst]
  set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Find the pins on a net that reach one of some D nets through gates with no other load
proc near_pins {d_nets net} {
  set pins {}
  set frontier $d_nets
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      set driver [net_driver $current]
      if {$driver eq "NULL" || [is_sequential [[$driver getInst] getMaster]]} {
        continue
      }
      foreach iterm [signal_iterms [$driver getInst] INPUT] {
        set input [$iterm getNet]
        if {$input eq $net} {
          lappend pins $iterm
        } elseif {$input ne "NULL" && [llength [$input getITerms]] == 2} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Find the nets that tell an empty level one and an occupied one, as
# {empty occupied}, among the inputs of the allocate-at-head gate
proc level_one_empty {} {
  global sim_mask
  set empty $sim_mask
  for {set bit 0} {$bit < 6} {incr bit} {
    set empty [expr {$empty & ~[register_word "u_level_one.count\[$bit\]_reg"]}]
  }
  set driver [net_driver [find_signal head_allocate]]
  foreach iterm [signal_iterms [$driver getInst] INPUT] {
    set net [$iterm getNet]
    if {[sim_net $net] == $empty} {
      return [list $net [complement_net $net]]
    }
    if {[sim_net $net] == (~$empty & $sim_mask)} {
      return [list [complement_net $net] $net]
    }
  }
  utl::error FLW 217 "eco_b0: no input of the allocate-at-head gate tells an empty level one"
}

# Find the pins in a register's next-state cone that its own output reaches,
# through buffers and inverters, as {iterm inverted}. Only pins whose path to
# the D pin has no other load are taken, so that no other logic changes.
proc own_pins {register} {
  set inst [require_inst $register]
  set own [dict create [[$inst findITerm QN] getNet] 1]
  set frontier [list [[$inst findITerm QN] getNet] 1]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net inverted]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || !([is_buffer $load] || [is_inverter $load])} {
        continue
      }
      set output [[lindex [signal_iterms $load OUTPUT] 0] getNet]
      if {$output ne "NULL" && ![dict exists $own $output]} {
        set polarity [expr {[is_inverter $load] ? !$inverted : $inverted}]
        dict set own $output $polarity
        lappend frontier $output $polarity
      }
    }
  }
  set pins {}
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set gate [$driver getInst]
      if {[is_sequential [$gate getMaster]] || [[$gate getMaster] isBlock]} {
        continue
      }
      foreach iterm [signal_iterms $gate INPUT] {
        set input [$iterm getNet]
        if {$input eq "NULL"} {
          continue
        }
        if {[dict exists $own $input]} {
          lappend pins [list $iterm [dict get $own $input]]
        } else {
          lappend next $input
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Simulate the level one afresh, with the controls drawn at random rather
# than derived, so that every combination of them is covered. A hold term
# that A0 shares with a register's pop or take logic then shows up as a
# difference.
proc restart_values {} {
  global sim_values control_values
  array unset sim_values
  array set sim_values $control_values
}

# Load a register with a value, given as {net complement}, when a store is
# allocated into an empty level one
proc load_at_allocate {register value kind controls not_allocating} {
  global sim_values sim_mask new_cells
  set d [[require_inst $register] findITerm D]
  set allocate [dict get $controls allocate]
  set load [expr {[sim_net $allocate] & [sim_net [dict get $controls running]] &
    ~[sim_net [dict get $controls spill]] & ~[sim_net [dict get $controls $kind]] & $sim_mask}]
  set before [sim_net [$d getNet]]

  # Try the hold term first, and keep it when simulation shows the select's function
  foreach candidate [own_pins $register] {
    lassign $candidate iterm inverted
    set old [$iterm getNet]
    set source [lindex $value $inverted]
    if {$source eq ""} {
      set source [complement_net [lindex $value [expr {!$inverted}]]]
    }
    $iterm disconnect
    if {$source eq "constant0"} {
      set net [new_cell [logic_master AND2x2] [list A $not_allocating B $old] Y]
    } elseif {$source eq "constant1"} {
      set net [new_cell [logic_master OR2x2] [list A $allocate B $old] Y]
    } else {
      set net [new_cell [logic_master AO22x1] [list A1 $allocate A2 $source B1 $not_allocating B2 $old] Y]
    }
    $iterm connect $net
    restart_values
    set expected [expr {($load & [value_word [lindex $value 0]]) | (~$load & $before & $sim_mask)}]
    if {[sim_net [$d getNet]] == $expected} {
      puts "eco_b0: $register loads the new value through [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      return
    }
    $iterm disconnect
    $iterm connect $old
    set cell [lindex $new_cells end]
    set new_cells [lrange $new_cells 0 end-1]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    restart_values
  }

  # Otherwise select in front of the D pin
  select_into $register [load_select $kind $controls] [load_select $kind $controls 1] [lindex $value 0]
  puts "eco_b0: $register loads the new value through a select on its D pin"
}

proc value_word {net} {
  global sim_mask
  switch -- $net {
    constant0 {return 0}
    constant1 {return $sim_mask}
  }
  return [sim_net $net]
}

# Build the select of a register kind and its complement
# Where A0 already has the NOR of spill and the kind's pop, which the D pins'
# hold terms use, the select is an AND3 and a NAND3 of it with the allocate
# and port_rst_n. Otherwise it is built from the allocate and port_rst_n.
proc load_select {kind controls {complement 0}} {
  global load_selects sim_mask
  if {![info exists load_selects($kind)]} {
    set allocate [dict get $controls allocate]
    set running [dict get $controls running]
    set spill [dict get $controls spill]
    set pop [dict get $controls $kind]
    set quiet [net_with_value $pop [expr {~([sim_net $spill] | [sim_net $pop]) & $sim_mask}]]
    if {$quiet ne ""} {
      set inputs [list A $allocate B $running C $quiet]
      set load_selects($kind) [list [new_cell [logic_master AND3x1] $inputs Y] \
        [new_cell [logic_master NAND3x1] $inputs Y]]
    } else {
      if {![info exists load_selects(start)]} {
        set load_selects(start) [new_cell [logic_master NAND2x1] [list A $allocate B $running] Y]
      }
      set inputs [list A $load_selects(start) B $spill C $pop]
      set load_selects($kind) [list [new_cell [logic_master NOR3x1] $inputs Y] \
        [new_cell [logic_master OR3x1] $inputs Y]]
    }
  }
  return [lindex $load_selects($kind) $complement]
}

# Find a net that a gate fed by a net drives, through buffers, with a value in simulation
proc net_with_value {net word} {
  set frontier [list $net]
  for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_sequential [$inst getMaster]] || [[$inst getMaster] isBlock]} {
          continue
        }
        set output [lindex [signal_iterms $inst OUTPUT] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} {
          continue
        }
        if {[is_buffer $inst]} {
          lappend next [$output getNet]
        } elseif {[sim_net [$output getNet]] == $word} {
          return [$output getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Add a search's wait registers and drive their ports
# Each register is a scan flop like forward_status, whose QN drives the port
# through an inverter. The inverter takes the name and the site of the tie
# cell that held the port, which has the same width, so no cell of A0 moves
# or goes.
proc build_wait_registers {unit wait slot} {
  global block new_cells new_flops
  set status [require_inst "gen_search\[$unit\].u_search.forward_status\[0\]_reg"]
  set scan_enable [[$status findITerm SE] getNet]
  set port_inverter [$::db findMaster [logic_master INVx1]]
  # Each wait register's QN drives its port's inverter at the south edge and
  # a scan link, up to 114 um of wire on run 20's B0, where the status
  # register's own master (an SDFHx1) left 403 ps of slew at SS.
  # The wait registers therefore take the largest size of that scan flop,
  # with its VT; B0_WAIT_FLOP_SIZE names another size, or 0 for the status
  # register's own.
  set flop_master [$status getMaster]
  set flop_size [expr {[info exists ::env(B0_WAIT_FLOP_SIZE)] ? $::env(B0_WAIT_FLOP_SIZE) : 3}]
  if {$flop_size ne "0"} {
    set name [regsub {x[0-9]+_} [$flop_master getName] "x${flop_size}_"]
    set flop_master [$::db findMaster $name]
    if {$flop_master eq "NULL"} {
      utl::error FLW 219 "eco_b0: no master $name for the wait registers"
    }
  }
  set registers [list forward_wait_reg $wait fw${unit}_wait]
  foreach bit {0 1 2 3} net $slot {
    lappend registers "forward_wait_index\[$bit\]_reg" $net "fw${unit}_wait_index\[$bit\]"
  }
  foreach {register next port} $registers {
    set name [string map {[ \\[ ] \\]} "gen_search\[$unit\].u_search.$register"]
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 212 "eco_b0: $name is already in the database"
    }
    set flop [odb::dbInst_create $block $flop_master $name]
    lappend new_cells $flop
    [$flop findITerm D] connect $next
    [$flop findITerm SE] connect $scan_enable
    set output [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $output
    lappend new_flops [list $flop $unit]

    # Replace the port's tie cell by the inverter
    set port_net [[$block findBTerm $port] getNet]
    set driver [net_driver $port_net]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 213 "eco_b0: port $port is not tied off"
    }
    set tie [$driver getInst]
    if {[[$tie getMaster] getWidth] != [$port_inverter getWidth]} {
      utl::error FLW 216 "eco_b0: [$tie getName] and [$port_inverter getName] differ in width"
    }
    set tie_name [$tie getName]
    set location [$tie getLocation]
    set orient [$tie getOrient]
    set placement_status [$tie getPlacementStatus]
    odb::dbInst_destroy $tie
    set inverter [odb::dbInst_create $block $port_inverter $tie_name]
    $inverter setOrient $orient
    $inverter setLocation {*}$location
    $inverter setPlacementStatus $placement_status
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect $port_net
    incr ::turned_ties
    puts "eco_b0: $tie_name turned from a tie cell into the inverter that drives $port"
  }
}

# Place the new cells where their connections lie
# Each cell starts at the mean of its inputs' drivers and its output's loads,
# with the driver of its latest input counted three times, so that the late
# paths stay short. A flop follows its D input alone, since its output has
# time to reach the port. Cells among new cells only take their neighbours'
# places over a few rounds. A driver of A0 may count B0_A0_SOURCE_WEIGHT
# times as much again, to keep new loads near A0's drivers. On a trial on
# run 12's clock tree database (placement only), a weight of 4 gave 9% less
# new wire on A0's nets but 21% more on the new nets, and the new flops 45 ps
# less setup slack on estimates, so the default stays 1.
set a0_source_weight [expr {[info exists ::env(B0_A0_SOURCE_WEIGHT)] ? $::env(B0_A0_SOURCE_WEIGHT) : 1}]
proc seed_locations {cells} {
  global a0_source_weight
  set placed [dict create]
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $cells {
      set points {}
      set latest ""
      foreach iterm [signal_iterms $inst INPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"
            && ($latest eq "" || [logic_level $net] > [logic_level $latest])} {
          set latest $net
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set input [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
        if {!$input && [is_sequential [$inst getMaster]]} {
          continue
        }
        set weight [expr {$net eq $latest ? 3 : 1}]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set drives [expr {[[$other getMTerm] getIoType] eq "OUTPUT"}]
          if {$neighbour eq $inst || [[$neighbour getMaster] isBlock] || $drives != $input} {
            continue
          }
          set copies $weight
          if {[lsearch -exact $cells $neighbour] >= 0} {
            if {![dict exists $placed $neighbour]} {
              continue
            }
            lassign [dict get $placed $neighbour] x y
          } else {
            lassign [$neighbour getLocation] x y
            if {$input} {
              set copies [expr {$weight * $a0_source_weight}]
            }
          }
          for {set copy 0} {$copy < $copies} {incr copy} {
            lappend points [list $x $y]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $points] > 0} {
        set sum_x 0
        set sum_y 0
        foreach point $points {
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
        }
        dict set placed $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $placed $inst]} {
      utl::error FLW 214 "eco_b0: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}[dict get $placed $inst]
    $inst setPlacementStatus PLACED
  }
}

# Clock each new flop from a leaf net of the register tree near it
# Run 12 clocked all ten new flops from the leaf of their forward_status
# registers, up to 64 um from where their D inputs placed them; that leaf's wire
# grew to them and its slew read 65.8 ps at TT, over the limit of 60. Each new
# flop now takes the leaf of the same tree, named as forward_status's leaf is,
# with a pin nearest to it, among the leaves whose registers' clock arrival at
# SS lies within B0_CLOCK_BAND_PS (10 ps by default) of forward_status's, so
# that the port registers' skew stays as in A0. A leaf takes at most
# B0_FLOPS_PER_LEAF (2) new flops.
proc clock_arrival {iterm} {
  set pin [sta::find_pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
  if {$pin in {NULL {}}} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

proc leaf_candidates {reference_leaf} {
  global block
  if {![regexp {^clknet_leaf_\d+(_.*)$} [$reference_leaf getName] -> suffix]} {
    return [list $reference_leaf]
  }
  set candidates {}
  foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+(_.*)$} [$net getName] -> other] && $other eq $suffix} {
      lappend candidates $net
    }
  }
  return $candidates
}

proc connect_clocks {} {
  global new_flops clock_report
  set band [expr {[info exists ::env(B0_CLOCK_BAND_PS)] ? $::env(B0_CLOCK_BAND_PS) : 10.0}]
  set per_leaf [expr {[info exists ::env(B0_FLOPS_PER_LEAF)] ? $::env(B0_FLOPS_PER_LEAF) : 2}]
  set clock_report {}
  set taken [dict create]
  foreach entry $new_flops {
    lassign $entry flop unit
    lassign [$flop getLocation] x y

    # The reference: forward_status's leaves and their registers' mean arrival
    set arrivals {}
    set references {}
    foreach bit {0 1} {
      set status [require_inst "gen_search\[$unit\].u_search.forward_status\[$bit\]_reg"]
      set leaf [[$status findITerm CLK] getNet]
      if {[net_driver $leaf] eq "NULL"} {
        utl::error FLW 215 "eco_b0: the clock net of [$status getName] has no driver"
      }
      lappend references $leaf
      set arrival [clock_arrival [$status findITerm CLK]]
      if {$arrival eq ""} {
        utl::error FLW 217 "eco_b0: no clock arrival at [$status getName]"
      }
      lappend arrivals $arrival
    }
    set reference [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]

    # The nearest leaf within the band
    set best ""
    foreach leaf [lsort -unique [concat $references [leaf_candidates [lindex $references 0]]]] {
      set driver [net_driver $leaf]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        continue
      }
      if {[dict exists $taken [$leaf getName]] && [dict get $taken [$leaf getName]] >= $per_leaf} {
        continue
      }
      set distance ""
      set leaf_arrivals {}
      foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_sequential [$inst getMaster]]
            && [llength $leaf_arrivals] < 4 && [lsearch -exact $new_flops [list $inst 0]] < 0
            && [lsearch -exact $new_flops [list $inst 1]] < 0} {
          set arrival [clock_arrival $iterm]
          if {$arrival ne ""} {
            lappend leaf_arrivals $arrival
          }
        }
      }
      if {[llength $leaf_arrivals] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / double([llength $leaf_arrivals])}]
      if {abs($mean - $reference) > $band} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf $driver $mean]
      }
    }
    if {$best eq ""} {
      utl::error FLW 218 "eco_b0: no leaf within $band ps of forward_status's clock for [$flop getName]"
    }
    lassign $best distance leaf driver mean
    [$flop findITerm CLK] connect $leaf
    dict incr taken [$leaf getName]
    lappend clock_report [list [$flop getName] [$leaf getName] [[$driver getInst] getName]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "eco_b0: %s clocked by %s from %s, %.1f um from its nearest pin, arrival %.1f ps against %.1f ps" \
      [$flop getName] [$leaf getName] [[$driver getInst] getName] [expr {$distance / double($dbu)}] $mean $reference]
  }
}

# Read a chain file into {index {clock flops polarities}}, the out link's polarity last
proc read_chains {file_name} {
  set chains [dict create]
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
      chain {
        set index [lindex $fields 1]
        set clock [lindex $fields 3]
        set flops {}
        set polarity {}
      }
      flop {
        lappend flops [lindex $fields 2]
        lappend polarity [lindex $fields 3]
      }
      out {
        lappend polarity [lindex $fields 2]
        dict set chains $index [list $clock $flops $polarity]
      }
    }
  }
  close $file
  return $chains
}

proc write_chains {file_name chains} {
  set file [open $file_name w]
  puts $file "# Scan chains in shift order, one flop line per stage, with the polarity of the link into its SI"
  dict for {index chain} $chains {
    lassign $chain clock flops polarity
    puts $file "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] flops [llength $flops]"
    set position 0
    foreach flop $flops link [lrange $polarity 0 end-1] {
      puts $file "flop $position $flop $link"
      incr position
    }
    puts $file "out scan_out\[$index\] [lindex $polarity end]"
  }
  close $file
}

# Put each new flop into a shortest clk chain, after that chain's nearest flop
# The clk chains then differ in length by one flop at most, as stitched. The
# new flop takes over its neighbour's scan link, buffers included, and drives
# the link that the neighbour drove.
# Link a new flop after a chain's flop at a position, and return the link's net
proc link_flop {flop chains index position} {
  set flops [lindex [dict get $chains $index] 1]
  if {$position == [llength $flops] - 1} {
    set next [[require_inst "scan_out_buffer_$index"] findITerm A]
  } else {
    set next [[require_inst [string map {\\ ""} [lindex $flops [expr {$position + 1}]]]] findITerm SI]
  }
  set link [$next getNet]
  $next disconnect
  [$flop findITerm SI] connect $link
  $next connect [[$flop findITerm QN] getNet]
  return $link
}

# Return the pin that a new flop linked after a chain's position drives
proc link_next {flop chains index position} {
  set flops [lindex [dict get $chains $index] 1]
  if {$position == [llength $flops] - 1} {
    return [[require_inst "scan_out_buffer_$index"] findITerm A]
  }
  return [[require_inst [string map {\\ ""} [lindex $flops [expr {$position + 1}]]]] findITerm SI]
}

# Return the hold slack of a scan link's capture pin
proc iterm_hold {iterm} {
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
    -filter "name == [[$iterm getMTerm] getName]"]
  return [get_property $pin slack_min]
}

# Return the hold slacks of the links into and out of a new flop at a
# position, and take the links back
proc link_hold {flop chains index position} {
  set next [link_next $flop $chains $index $position]
  set link [link_flop $flop $chains $index $position]
  set hold_in [iterm_hold [$flop findITerm SI]]
  set hold_out [iterm_hold $next]
  [$flop findITerm SI] disconnect
  $next disconnect
  $next connect $link
  return [list $hold_in $hold_out]
}

proc insert_into_chains {chains} {
  global new_flops scan_report
  set scan_report {}
  if {$::a0_extracted} {
    read_a0_extraction
  } else {
    estimate_parasitics -placement
  }
  foreach entry $new_flops {
    set flop [lindex $entry 0]
    lassign [$flop getLocation] x y
    set shortest ""
    dict for {index chain} $chains {
      if {[lindex $chain 0] eq "clk" && ($shortest eq "" || [llength [lindex $chain 1]] < $shortest)} {
        set shortest [llength [lindex $chain 1]]
      }
    }
    set candidates {}
    dict for {index chain} $chains {
      lassign $chain clock flops polarity
      if {$clock ne "clk" || [llength $flops] != $shortest} {
        continue
      }
      set position 0
      foreach name $flops {
        lassign [[require_inst [string map {\\ ""} $name]] getLocation] fx fy
        lappend candidates [list [expr {abs($fx - $x) + abs($fy - $y)}] $index $position]
        incr position
      }
    }

    # Take the nearest neighbour where both links of the new flop keep 10 ps
    # of hold slack
    # The link into the new flop needs the neighbour's clock no earlier than
    # the new flop's, and the link out of it needs the next flop's clock no
    # later, so the 150 nearest are tried by slack. On a routed A0 the links
    # are timed on A0's extraction: on run 11's A0, links timed on placement
    # estimates at +2.3 and +8.3 ps read -13.4 and -31.3 ps there, since the
    # clock nets' estimates put the gated level-one clocks 30 to 40 ps early.
    # Where none keeps both, the one with the best worse link is taken and a
    # buffer delays each link under 2 ps.
    set sorted [lsort -integer -index 0 $candidates]
    set chosen ""
    set best ""
    foreach candidate [lrange $sorted 0 149] {
      set worse [tcl::mathfunc::min {*}[link_hold $flop $chains {*}[lrange $candidate 1 2]]]
      if {$worse >= 10} {
        set chosen $candidate
        break
      }
      if {$best eq "" || $worse > [lindex $best 0]} {
        set best [list $worse $candidate]
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex $best 1]
    }
    lassign $chosen distance index position
    lassign [dict get $chains $index] clock flops polarity
    set next [link_next $flop $chains $index $position]
    set link [link_flop $flop $chains $index $position]
    set hold [iterm_hold [$flop findITerm SI]]
    if {$hold < 2} {
      [$flop findITerm SI] disconnect
      set delayed [new_cell [logic_master BUFx2] [list A $link] Y]
      [$flop findITerm SI] connect $delayed
      [lindex $::new_cells end] setLocation {*}[$flop getLocation]
      [lindex $::new_cells end] setPlacementStatus PLACED
      set hold [iterm_hold [$flop findITerm SI]]
      puts "eco_b0: [[lindex $::new_cells end] getName] delays the scan link into [$flop getName]"
    }
    set hold_out [iterm_hold $next]
    if {$hold_out < 2} {
      set out_net [$next getNet]
      $next disconnect
      set delayed [new_cell [logic_master BUFx2] [list A $out_net] Y]
      $next connect $delayed
      [lindex $::new_cells end] setLocation {*}[[$next getInst] getLocation]
      [lindex $::new_cells end] setPlacementStatus PLACED
      set hold_out [iterm_hold $next]
      puts "eco_b0: [[lindex $::new_cells end] getName] delays the scan link out of [$flop getName]"
    }

    set flops [linsert $flops [expr {$position + 1}] [$flop getName]]
    set polarity [linsert $polarity [expr {$position + 1}] inverted]
    dict set chains $index [list $clock $flops $polarity]
    lappend scan_report [list [$flop getName] $index [expr {$position + 1}] [lindex $flops $position]]
    puts [format "eco_b0: %s joins chain %d at position %d after %s, %.1f um away, hold slack %.1f ps in and %.1f ps out" \
      [$flop getName] $index [expr {$position + 1}] [lindex $flops $position] \
      [expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}] $hold $hold_out]
  }
  return $chains
}

# Read the constraints and routing settings of the routed design
set ::clock_tree_built 1
read_sdc $sdc
read_calibrated_wire_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Route the change with the layers' whole capacity, as the eco stage does
set route_changes [expr {![info exists ::env(B0_ROUTE)] || $::env(B0_ROUTE) ne "0"}]
if {$route_changes && ![grt::have_routes]} {
  puts "check: FAIL $input_db has no route guides"
  exit 1
}

# Note every cell's master and place, and every net's pins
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

# Write A0's layout as read, for the layout check's comparison
write_def $stage_dir/a0.def

# Tell a detailed route from a global one
# Only a database with detailed wires is routed in detail after the change.
# On a global-route database the change is routed globally only.
set detailed_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr detailed_wires
  }
}
puts "eco_b0: $detailed_wires nets of $input_db have detailed wires"

# Note the cells that drive nothing in A0, which the sweep leaves
set dead_in_a0 [dict create]
foreach inst [$block getInsts] {
  set outputs [signal_iterms $inst OUTPUT]
  set used [expr {[llength $outputs] == 0}]
  foreach output $outputs {
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    dict set dead_in_a0 [$inst getName] 1
  }
}

# Take out the fill, to be put back where the new cells leave room
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco_b0: [llength $fillers] fill cells taken out"

# Read A0's extraction for the nets whose pins did not change, and placement
# estimates for the others and for the new nets
# A routed A0 comes with the SPEF that its final stage wrote beside it. A
# net's extraction no longer fits new pins, so the nets whose pins changed are
# left out of a copy of that SPEF and take their placement estimates in it:
# read_spef replaces every net's parasitics, so estimates made before it are
# lost, and a net that it does not name is timed without wire. The estimates
# are written by estimate_parasitics, and their nets are added to the copy
# with full names, since the two files number their names differently.
set a0_spef [file rootname $input_db].spef
proc read_a0_extraction {{mode placement}} {
  global a0_spef stage_dir block connected
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists connected($name)] || $connected($name) ne [net_pins $net]} {
      dict set changed [string map {\\ ""} $name] 1
    }
  }
  set kept $stage_dir/a0_kept.spef
  # estimate_parasitics writes a file for each corner, named after the one
  # given; the wire RC is the same at both corners, and so are the files
  estimate_parasitics -$mode -spef_file $stage_dir/estimate.spef
  set estimate $stage_dir/estimate_ss.spef
  foreach file [list $estimate $stage_dir/estimate_ff.spef] {
    if {![file exists $file]} {
      puts "check: FAIL estimate_parasitics wrote no $file"
      exit 1
    }
  }
  if {[file size $estimate] != [file size $stage_dir/estimate_ff.spef]} {
    puts "check: FAIL the estimates differ between the corners, and one file serves both here"
    exit 1
  }
  lassign [merge_spef $a0_spef $estimate $changed $kept] nets left_out estimated
  foreach corner {ss ff} {
    read_spef -corner $corner $kept
  }
  puts "eco_b0: A0's extraction read for [expr {$nets - $left_out}] of $nets nets, $estimated estimated ([string map {_ " "} $mode]), $left_out of them with changed pins"
}

# Note A0's setup slack on every cell output, on A0's extraction
# The taps of the new logic on A0's late paths are moved off them after the
# build, so the slack is taken before any change. A0 routed globally only is
# timed on the global route's wires.
set a0_slack [dict create]
set a0_arrival [dict create]
set tap_rule [expr {[info exists ::env(B0_TAP_RULE)] ? $::env(B0_TAP_RULE) : "distance"}]
if {$tap_rule ni {distance arrival}} {
  puts "check: FAIL B0_TAP_RULE must be distance or arrival, not '$tap_rule'"
  exit 1
}
set a0_extracted [expr {$detailed_wires > 0 && [file exists $a0_spef]}]
if {$detailed_wires > 0 && !$a0_extracted} {
  puts "check: FAIL $a0_spef, the extraction of the routed A0, is missing"
  exit 1
}
if {$route_changes} {
  if {$a0_extracted} {
    read_a0_extraction
  } else {
    estimate_parasitics -global_routing
  }
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    dict set a0_slack [get_full_name $pin] [get_property $pin slack_max]
  }
  puts [format "eco_b0: A0's setup slack %.1f ps at worst, noted on %d cell outputs" \
    [sta::worst_slack -max] [dict size $a0_slack]]
  # The latest arrival at each pin, rising or falling, for the trial rule of
  # taps by arrival (B0_TAP_RULE=arrival, below)
  if {$tap_rule eq "arrival"} {
  foreach pin [get_pins -of_objects [get_cells *]] {
    set latest ""
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && ($latest eq "" || $value > $latest)} {
        set latest $value
      }
    }
    if {$latest ne ""} {
      dict set a0_arrival [get_full_name $pin] $latest
    }
  }
  puts "eco_b0: A0's arrival times noted on [dict size $a0_arrival] pins"
  }
}

# The changes are routed globally once they are placed (below), with A0's
# wires in place

# Build the level one's allocation at the age's slot
set start [clock seconds]
set new_flops {}
build_level_one
set level_one_cells [llength $new_cells]
puts "eco_b0: level one changed with $level_one_cells cells"

# Build each search's wait registers
set failures 0
set turned_ties 0
foreach unit {0 1} {
  set before [llength $new_cells]
  lassign [build_search $unit] wait slot
  incr failures [check_search $unit $wait $slot]
  build_wait_registers $unit $wait $slot
  puts "eco_b0: search $unit changed with [expr {[llength $new_cells] - $before}] cells"
}
if {$failures > 0} {
  puts "check: FAIL $failures wait register functions differ from the RTL"
  exit 1
}
puts "eco_b0: logic built in [expr {[clock seconds] - $start}] s"

# Remove cells that drive nothing any more, leaving those that drove nothing in A0
proc sweep_dead_cells {{spared {}}} {
  global block new_cells
  set removed {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_sequential $master] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
          || [dict exists $spared [$inst getName]]} {
        continue
      }
      set outputs [signal_iterms $inst OUTPUT]
      if {[llength $outputs] == 0} {
        continue
      }
      set used 0
      foreach output $outputs {
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
      if {!$used} {
        lappend removed [$inst getName]
        set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
        foreach output $outputs {
          set net [$output getNet]
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          break
        }
        set changed 1
      }
    }
  }
  return $removed
}
set swept [sweep_dead_cells $dead_in_a0]
puts "eco_b0: [llength $swept] cells that drive nothing removed: [lsort $swept]"

# Move the new loads off A0's late nets
# A new load on a net whose A0 slack is under the margin slows A0's own
# paths through it. The new sinks take the output of the A0 buffer of the
# same net with the most slack, which is a stronger driver on paths with at
# least as much slack, or else, while the cell limit allows, a buffer of
# their own that is placed beside the net's driver. The nets are taken in
# order of their slack less 5 ps for each new load.
proc a0_slack_of {iterm} {
  global a0_slack
  set key [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
  return [expr {[dict exists $a0_slack $key] ? [dict get $a0_slack $key] : ""}]
}

proc relieve_taps {margin spare} {
  global block new_cells
  set new_names [dict create]
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  set taps {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $new_names [[$driver getInst] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [dict exists $new_names [[$iterm getInst] getName]]} {
        lappend sinks $iterm
      }
    }
    set slack [a0_slack_of $driver]
    if {[llength $sinks] > 0 && $slack ne "" && $slack < $margin} {
      lappend taps [list [expr {$slack - 5.0 * [llength $sinks]}] $net $sinks $slack]
    }
  }

  puts "eco_b0: [llength $taps] A0 nets under $margin ps take new loads"
  set buffers {}
  foreach tap [lsort -real -index 0 $taps] {
    lassign $tap - net sinks slack
    # Search the A0 buffers behind the net, up to four deep, for the latest copy
    set copy ""
    set best ""
    set level [list $net]
    for {set depth 1} {$depth <= 4 && [llength $level] > 0} {incr depth} {
      set next {}
      foreach source_net $level {
        foreach iterm [$source_net getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getIoType] ne "INPUT" || [dict exists $new_names [$inst getName]]
              || ![is_buffer $inst]} {
            continue
          }
          set output [lindex [signal_iterms $inst OUTPUT] 0]
          if {[$output getNet] eq "NULL"} {
            continue
          }
          lappend next [$output getNet]
          set output_slack [a0_slack_of $output]
          if {$output_slack ne "" && $output_slack > $slack && ($best eq "" || $output_slack > $best)} {
            set copy [$output getNet]
            set best $output_slack
          }
        }
      }
      set level $next
    }
    if {$copy ne ""} {
      set source [format "%s, an A0 buffer's output at %.1f ps" [$copy getName] $best]
    } elseif {$spare > 0} {
      set copy [new_cell [search_master BUFx2] [list A $net] Y]
      lappend buffers [list [lindex $new_cells end] [[net_driver $net] getInst]]
      incr spare -1
      set source "a new buffer [[lindex $new_cells end] getName]"
    } else {
      puts [format "eco_b0: %s at %.1f ps keeps %d new loads, since no cell is left" \
        [$net getName] $slack [llength $sinks]]
      continue
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $copy
    }
    puts [format "eco_b0: %d new loads of %s at %.1f ps moved to %s" [llength $sinks] [$net getName] $slack $source]
  }
  return $buffers
}

set late_margin [expr {[info exists ::env(B0_LATE_MARGIN)] ? $::env(B0_LATE_MARGIN) : 50.0}]
set tap_buffers {}
if {[dict size $a0_slack] > 0} {
  set spare [expr {250 - [llength $new_cells] - $turned_ties}]
  set tap_buffers [relieve_taps $late_margin $spare]
}

# Place the new cells with every other cell locked
proc place_new_cells {} {
  global block placed
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists placed([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
seed_locations $new_cells
foreach pair $tap_buffers {
  lassign $pair buffer driver
  $buffer setLocation {*}[$driver getLocation]
}
place_new_cells

# Take each new load of an A0 signal from the nearest copy of that signal
# A0 carries many signals through buffer trees, and the new logic was built on
# whichever copy the derivation met first. A new load far from its copy's
# pins lengthens an A0 net, which slows A0's own paths and those of the change
# (run 11's A0: new loads 60 um from A0's small drivers gave 582 ps of slew).
# Each new load on an A0 net moves to the copy of the same value, behind A0's
# buffers (not its delay cells) up or down the tree, whose nearest A0 pin lies
# closest to it, where that gains at least 5 um and, on an extracted A0, the
# copy has the slack of the net that it leaves or the late margin. No cell is
# added. The new cells are then placed again.
#
# B0_TAP_RULE=arrival is a trial rule, off by default. A copy then costs the
# latest arrival on its A0 pins in A0's timing plus B0_TAP_PS_PER_UM (1 ps) a
# um of distance, and the load moves to the cheapest copy where that gains at
# least 5 ps; the moves that lie on the worst path of an A0 endpoint under
# B0_RETAP_GUARD_PS (20 ps) on estimates are then taken back. On run 16's A0
# it brought the new flops from -118.0 to -82.6 ps on estimates, but routed
# and repaired the whole design read -104.1 ps and TNS -3.58 ns, against
# -158.3 ps and -0.97 ns with the nearest-copy rule: the wait registers
# gained, and 96 forward_data registers of search 0 lost up to 84 ps behind
# the inverters of entry_mask (INVx1, 182 ps with two new loads). With
# B0_TAP_MIN_DRIVE=4 (copies only from drivers of x4 and up) it read -235.4 ps
# (runs/17_tap_trials.rst).
proc buffer_root {net} {
  global new_names_now
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $new_names_now [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [lindex [signal_iterms $inst INPUT] 0]
    if {[$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}
proc buffer_copies {root} {
  global new_names_now
  set copies [list $root]
  set level [list $root]
  for {set depth 0} {$depth < 6 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [dict exists $new_names_now [$inst getName]]
            || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [lindex [signal_iterms $inst OUTPUT] 0]
        if {[$output getNet] ne "NULL" && [lsearch -exact $copies [$output getNet]] < 0} {
          lappend copies [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
    set level $next
  }
  return $copies
}
proc a0_pin_distance {net x y} {
  global new_names_now
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $new_names_now [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set tap_ps_per_um [expr {[info exists ::env(B0_TAP_PS_PER_UM)] ? $::env(B0_TAP_PS_PER_UM) : 1.0}]
# A copy may be limited to drivers of at least B0_TAP_MIN_DRIVE in the
# master's name (0 by default, no limit).
set tap_min_drive [expr {[info exists ::env(B0_TAP_MIN_DRIVE)] ? $::env(B0_TAP_MIN_DRIVE) : 0}]
proc drive_strength {inst} {
  if {[regexp {x(\d+)[a-z]*_ASAP7} [[$inst getMaster] getName] - drive]} {
    return $drive
  }
  return 0
}
# Return the latest A0 arrival on a net's A0 pins, or "" when none was noted
proc a0_net_arrival {net} {
  global a0_arrival new_names_now
  set latest ""
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names_now [[$iterm getInst] getName]]} {
      continue
    }
    set key [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
    if {[dict exists $a0_arrival $key]} {
      set value [dict get $a0_arrival $key]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
  }
  return $latest
}
proc tap_cost {net x y} {
  global block tap_ps_per_um
  set distance [a0_pin_distance $net $x $y]
  if {$distance eq ""} {
    return ""
  }
  set cost [expr {$tap_ps_per_um * $distance / double([$block getDbUnitsPerMicron])}]
  set arrival [a0_net_arrival $net]
  if {$arrival ne ""} {
    set cost [expr {$cost + $arrival}]
  }
  return [list $cost $arrival]
}
proc retap_by_arrival {margin} {
  global block new_cells new_names_now a0_slack a0_arrival
  set new_names_now [dict create]
  foreach inst $new_cells {
    dict set new_names_now [$inst getName] 1
  }
  set timed [expr {$::tap_rule eq "arrival" && [dict size $a0_arrival] > 0}]
  set moved 0
  set gained 0.0
  foreach inst $new_cells {
    if {[is_sequential [$inst getMaster]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [signal_iterms $inst INPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [dict exists $new_names_now [[$driver getInst] getName]]} {
        continue
      }
      set here [tap_cost $net $x $y]
      if {$here eq "" || ($timed && [lindex $here 1] eq "")} {
        continue
      }
      set floor [a0_slack_of $driver]
      if {$floor ne ""} {
        set floor [expr {min($floor, $margin)}]
      }
      set best_net $net
      set best [lindex $here 0]
      foreach copy [buffer_copies [buffer_root $net]] {
        set copy_driver [net_driver $copy]
        if {$copy eq $net || $copy_driver eq "NULL" || [$copy getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {$floor ne ""} {
          set copy_slack [a0_slack_of $copy_driver]
          if {$copy_slack eq "" || $copy_slack < $floor} {
            continue
          }
        }
        if {[drive_strength [$copy_driver getInst]] < $::tap_min_drive} {
          continue
        }
        set cost [tap_cost $copy $x $y]
        if {$cost eq "" || ($timed && [lindex $cost 1] eq "")} {
          continue
        }
        if {[lindex $cost 0] < $best} {
          set best [lindex $cost 0]
          set best_net $copy
        }
      }
      if {$best_net ne $net && [lindex $here 0] - $best >= 5.0} {
        lappend ::retap_moves [list $iterm $net $best_net]
        $iterm disconnect
        $iterm connect $best_net
        incr moved
        set gained [expr {$gained + [lindex $here 0] - $best}]
      }
    }
  }
  puts [format "eco_b0: %d new loads moved to another copy of their A0 signal, %.1f %s gained in all (%s)" \
    $moved $gained [expr {$timed ? "ps" : "um"}] \
    [expr {$timed ? "A0's arrival plus $::tap_ps_per_um ps a um" : "distance alone"}]]
  return $moved
}
proc place_again {} {
  global new_cells tap_buffers
  seed_locations $new_cells
  foreach pair $tap_buffers {
    lassign $pair buffer driver
    $buffer setLocation {*}[$driver getLocation]
  }
  place_new_cells
}
set retap_moves {}
if {[retap_by_arrival $late_margin] > 0} {
  place_again
}

# Take back the moves of the trial rule that slow A0's own paths
# A copy early in a tree may have a small driver, which the moved loads slow
# in turn: on run 16's A0 the trial rule alone moved loads onto the QN of a
# level-one age register (an SDFHx1), whose output took 185 ps, and a
# migration path fell to -60.1 ps on estimates. The design is timed on A0's
# extraction with the changed nets estimated, and each move onto a net on the
# worst path of an A0 endpoint under B0_RETAP_GUARD_PS (20 ps by default) is
# taken back, for up to three rounds. The new flops are not clocked yet, so
# only A0's endpoints are timed.
proc guard_retaps {guard} {
  global retap_moves new_cells
  set taken_back 0
  for {set round 1} {$round <= 3 && [llength $retap_moves] > 0} {incr round} {
    read_a0_extraction
    set moved_nets [dict create]
    foreach move $retap_moves {
      dict set moved_nets [[lindex $move 2] getName] 1
    }
    set undo [dict create]
    set endpoints 0
    foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $guard] {
      incr endpoints
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        set name [[sta::sta_to_db_net $net] getName]
        if {[dict exists $moved_nets $name]} {
          dict set undo $name 1
        }
      }
    }
    if {[dict size $undo] == 0} {
      puts "eco_b0: round $round, $endpoints endpoints under $guard ps, none behind a moved load"
      break
    }
    set kept {}
    set count 0
    foreach move $retap_moves {
      lassign $move iterm old new
      if {[dict exists $undo [$new getName]]} {
        $iterm disconnect
        $iterm connect $old
        incr count
      } else {
        lappend kept $move
      }
    }
    set retap_moves $kept
    incr taken_back $count
    puts "eco_b0: round $round, $endpoints endpoints under $guard ps, $count moved loads on [dict size $undo] nets taken back"
    place_again
  }
  return $taken_back
}
set retap_guard [expr {[info exists ::env(B0_RETAP_GUARD_PS)] ? $::env(B0_RETAP_GUARD_PS) : 20.0}]
if {$tap_rule eq "arrival" && [dict size $a0_arrival] > 0 && $a0_extracted} {
  guard_retaps $retap_guard
}

# Clock the new flops and put them into the scan chains
connect_clocks
set chains [insert_into_chains [read_chains $build_dir/stitch/chains.txt]]
file mkdir $build_dir/b0/stitch
write_chains $build_dir/b0/stitch/chains.txt $chains
puts "eco_b0: written $build_dir/b0/stitch/chains.txt"

# Report the timing of the new logic on estimated wires
proc report_new_paths {when} {
  global new_flops stage_dir
  set pins {}
  foreach entry $new_flops {
    lappend pins [get_pins -of_objects [get_cells [[lindex $entry 0] getName]] -filter "name == D"]
  }
  report_checks -path_delay max -corner ss -to $pins -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/new_setup_ss_$when.rpt
  report_checks -path_delay max -corner ss -through [get_ports {fw0_wait* fw1_wait*}] -group_path_count 3 \
    -digits 1 >> $stage_dir/new_setup_ss_$when.rpt
  report_checks -path_delay min -corner ff -to $pins -group_path_count 3 -digits 1 > $stage_dir/new_hold_ff_$when.rpt
  set setup {}
  set hold {}
  foreach pin $pins {
    lappend setup [get_property $pin slack_max]
    lappend hold [get_property $pin slack_min]
  }
  set worst [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  puts [format "eco_b0: %s, new flops' setup slack %.1f ps at SS and hold slack %.1f ps at FF at worst" \
    $when {*}$worst]
  return $worst
}

# Size up the new cells on the new flops' late paths
# The repair commands act on the whole design, so the new cells on each path
# that misses the margin take the next drive strength instead, a few rounds
# over. Cells of A0 keep their sizes, and no buffer goes in.
proc next_size {master_name} {
  global db
  if {![regexp {^(.*)x([0-9p]+)(f?)_(ASAP7_75t_.*)$} $master_name -> base size suffix tail]} {
    return ""
  }
  set sizes {1 2 3 4 5 6 8 10 12}
  set value [string map {p .} $size]
  foreach next $sizes {
    if {$next > $value} {
      set master [$db findMaster ${base}x${next}${suffix}_$tail]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

proc new_flop_slack {} {
  global new_flops
  set slacks {}
  foreach entry $new_flops {
    lappend slacks [get_property [get_pins -of_objects [get_cells [[lindex $entry 0] getName]] \
      -filter "name == D"] slack_max]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# A round that leaves the worst slack lower than before is taken back, which
# ends the sizing.
proc size_new_paths {margin} {
  global new_flops new_cells
  set sized 0
  for {set round 0} {$round < 4} {incr round} {
    set before [new_flop_slack]
    set swaps {}
    foreach entry $new_flops {
      set pin [get_pins -of_objects [get_cells [[lindex $entry 0] getName]] -filter "name == D"]
      if {[get_property $pin slack_max] >= $margin} {
        continue
      }
      foreach path_end [find_timing_paths -to $pin -path_delay max -corner ss] {
        foreach point [get_property $path_end points] {
          set path_pin [get_property $point pin]
          if {[get_property $path_pin direction] ne "output"} {
            continue
          }
          set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $path_pin]]]
          if {$inst eq "NULL" || [lsearch -exact $new_cells $inst] < 0 || [is_sequential [$inst getMaster]]} {
            continue
          }
          set smaller [$inst getMaster]
          set larger [next_size [$smaller getName]]
          if {$larger ne "" && [$inst swapMaster $larger]} {
            lappend swaps $inst $smaller
          }
        }
      }
    }
    if {[llength $swaps] == 0} {
      break
    }
    estimate_parasitics -placement
    if {[new_flop_slack] < $before} {
      foreach {inst smaller} $swaps {
        $inst swapMaster $smaller
      }
      estimate_parasitics -placement
      break
    }
    incr sized [expr {[llength $swaps] / 2}]
  }
  return $sized
}

set start [clock seconds]
estimate_parasitics -placement
report_new_paths before_sizing
set sized [size_new_paths 10]
place_new_cells
estimate_parasitics -placement
report_new_paths after_sizing
puts "eco_b0: $sized sizes raised on the new logic in [expr {[clock seconds] - $start}] s"

# Time the change on A0's extraction, with the changed and new nets estimated
# This is the last timing before the detailed route; the final stage extracts
# the routed change and sign-off judges it.
if {$route_changes && $a0_extracted} {
  read_a0_extraction
  lassign [report_new_paths extraction] setup_slack hold_slack
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_ss_extraction.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/hold_ff_extraction.rpt
  puts [format "eco_b0: whole design's setup slack %.1f ps at SS, TNS %.1f ps, and hold slack %.1f ps at FF" \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
  # Setup is left to the repair after routing (flow/eco_b0_repair.tcl), which
  # sizes the new cells on their routed wires; sizing up cannot mend hold.
  if {$hold_slack < 0} {
    puts [format "check: FAIL new flops' hold slack %.1f ps on A0's extraction" $hold_slack]
    exit 1
  }
  if {$setup_slack < 0} {
    puts [format "eco_b0: new flops' setup slack %.1f ps on A0's extraction, left to the repair after routing" \
      $setup_slack]
  }
}

# Stop after placement when asked, for a look at the placed change
if {!$route_changes} {
  write_db $stage_dir/store_queue.placed.odb
  puts "eco_b0: written $stage_dir/store_queue.placed.odb, routing left out"
  exit 0
}

# Find the nets whose pins changed, and the nets of new, resized or moved cells
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists placed($name)] && $placed($name) eq $now} {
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
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists connected($name)] || $connected($name) ne [net_pins $net]} {
    dict set dirty $name $net
  }
}

# Drop the wires of those nets, then route them globally
# The global router routes the nets without wires, and takes the wires of the
# others as obstructions (on run 13's A0 it saw 1,177,716 of the 2,155,310
# track resources that A0's global route had, and routed the 602 nets of the
# change with no overflow). The layers keep the adjustments of A0's global
# route (flow/route.tcl). An incremental route (global_route -start_incremental
# before the change, -end_incremental after it) counted A0's guides read from
# the database instead, finished with congestion after five passes, and sent
# 118 of those nets on detours: the guides of entry_mask[102], whose pins lie
# between y = 32.9 and 34.8 um, reached y = 0 and M7. Their half perimeters
# summed 15,383 um against 10,972 um for the pins' boxes (12,223 um with this
# route), and the routed change read -513.7 ps at SS.
source [file join [file dirname [info script]] eco_route.tcl]

# Keep the A0 route guides of the nets that keep their A0 driver
# Such a net keeps its driver and most of its A0 loads, whether it gains loads,
# loses some or both, and its A0 route stays a good way to join them. The
# global route below sees A0's other wires as obstructions and its reduced
# layer capacity, and can send the net on a detour up to the top layers in the
# dense level one and search regions, which costs it slew and delay. The net's
# A0 guides are therefore put back beside the new ones after the global route,
# so that the detailed route may take the tracks that its own A0 wires leave
# free, and reaches the new pins through the new guides. B0_A0_GUIDES=0 leaves
# it out.
set keep_a0_guides [expr {![info exists ::env(B0_A0_GUIDES)] || $::env(B0_A0_GUIDES) ne "0"}]
set a0_guides [dict create]
if {$keep_a0_guides} {
  set keeping {}
  foreach net [dict values $dirty] {
    set name [$net getName]
    set driver [net_driver $net]
    if {![info exists connected($name)] || $driver eq "NULL"} {
      continue
    }
    set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[lsearch -exact -sorted $connected($name) $driver_pin] >= 0} {
      lappend keeping $net
    }
  }
  set a0_guides [save_guides $keeping]
  puts "eco_b0: A0 guides kept for [dict size $a0_guides] of [llength $keeping] nets that keep their A0 driver"
}

set destroyed [destroy_wires [dict values $dirty]]
puts "eco_b0: [dict size $dirty] nets touched, $destroyed wires removed"
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
set start [clock seconds]
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
if {[file exists $stage_dir/congestion.rpt] && [file size $stage_dir/congestion.rpt] > 0} {
  puts "eco_b0: global route left overflow, see $stage_dir/congestion.rpt"
}
if {$keep_a0_guides} {
  set added [restore_guides $block $a0_guides]
  puts "eco_b0: $added A0 guides put back on [dict size $a0_guides] nets"
}
proc guide_box {net} {
  set box {}
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
        [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  return $box
}
proc pin_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set b [[$iterm getInst] getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
        [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  return $box
}
proc half_perimeter {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDefUnits])}]
}
set guide_sum 0.0
set pin_sum 0.0
set detours 0
set unguided 0
foreach net [dict values $dirty] {
  if {[llength [$net getITerms]] < 2} {
    continue
  }
  set guides [guide_box $net]
  if {$guides eq ""} {
    incr unguided
    continue
  }
  set guide_length [half_perimeter $guides]
  set pin_length [half_perimeter [pin_box $net]]
  set guide_sum [expr {$guide_sum + $guide_length}]
  set pin_sum [expr {$pin_sum + $pin_length}]
  if {$guide_length > $pin_length + 10.0} {
    incr detours
  }
}
puts [format "eco_b0: global route took %d s; guide boxes %.0f um against pin boxes %.0f um (half perimeters), %d nets more than 10 um over, %d without guides" \
  [expr {[clock seconds] - $start}] $guide_sum $pin_sum $detours $unguided]
if {$unguided > 0} {
  puts "check: FAIL $unguided changed nets have no route guides"
  exit 1
}

# Time the change on the global route where A0 is routed in detail: A0's
# extraction, and the global route's estimates for the changed and new nets
if {$a0_extracted} {
  read_a0_extraction global_routing
  lassign [report_new_paths global_route] setup_slack hold_slack
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_ss_global_route.rpt
  puts [format "eco_b0: global route, whole design's setup slack %.1f ps at SS, TNS %.1f ps, hold slack %.1f ps at FF, %d pins over the slew limit" \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] [sta::worst_slack -min -corner ff] \
    [sta::max_slew_violation_count]]
}

# Report the new paths on the global route's wires where A0 is routed
# globally only, every net estimated on them
if {!$a0_extracted} {
  estimate_parasitics -global_routing
  lassign [report_new_paths global_route] setup_slack hold_slack
  puts [format "eco_b0: whole design's setup slack %.1f ps at SS, TNS %.1f ps, and hold slack %.1f ps at FF" \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
  if {$setup_slack < 0 || $hold_slack < 0} {
    puts [format "check: FAIL new flops' slack %.1f ps (setup) and %.1f ps (hold) on the global route" \
      $setup_slack $hold_slack]
    exit 1
  }
}

# Leave the fill to the final stage, which fills B0's rows as it fills A0's
# Fill cells put back here were not seen by filler_placement, which placed new
# fillers over them (DPL-0033 on run 11's A0), and the final stage fills the
# rows again in any case.
global_connect
check_placement -verbose
puts "eco_b0: [llength $fillers] fill cells of A0 left out, the final stage fills the rows"

# Count the cells added, removed, resized and moved, and the added ones by kind
set counts [dict create added 0 removed 0 resized 0 moved 0]
set kinds [dict create logic 0 flops 0 buffers 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![info exists placed($name)]} {
    dict incr counts added
    set master [$inst getMaster]
    dict incr kinds [expr {[is_sequential $master] ? "flops" : [is_buffer $inst] || [is_inverter $inst] ? "buffers" : "logic"}]
    continue
  }
  lassign $placed($name) master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
  }
}
foreach name [array names placed] {
  if {![dict exists $present $name] && ![regexp {^(FILLER|DECAP)} [lindex $placed($name) 0]]} {
    dict incr counts removed
  }
}
puts [format "eco_b0: cells added %d, removed %d, resized %d, moved %d, fill cells apart" \
  {*}[dict values $counts]]
puts [format "eco_b0: cells added by kind: logic %d, flops %d, buffers and inverters %d" {*}[dict values $kinds]]
set changed [expr {[dict get $counts added] + [dict get $counts resized]}]
if {$changed > 250} {
  puts "check: FAIL $changed cells added or resized, more than the 250 that the specification allows"
} else {
  puts "check: $changed cells added or resized, within the 250 that the specification allows"
}

# Route the changed nets in detail where A0 is routed in detail
# The router's later passes repair markers among all nets. Markers left are
# repaired in sessions of their own (flow/eco_markers.tcl). A trial may stop
# after a few passes with DRT_END_ITER. A route that stops on a pin without
# access point (DRT-1231) writes store_queue.access.odb with the wires of
# those pins' nets removed and exits 4, and b0.mk routes them in a session of
# their own (flow/eco_route.tcl), as the post-route repairs do; the cells are
# counted and connected before the route, so that database holds the whole
# change.
set markers 0
if {$detailed_wires == 0} {
  puts "eco_b0: detailed route left out, since A0 is routed globally only"
} else {
  set end_iteration 10
  if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
    set end_iteration $::env(DRT_END_ITER)
  }
  set markers [route_incremental $stage_dir/drc.rpt eco_b0 $end_iteration $stage_dir/store_queue.access.odb]
}

# Write the final layout of a change that is routed globally only
# Extraction needs detailed wires, so the final stage cannot run on it. Its
# nets that share an instance's name are renamed as there, and the layout
# goes to unrouted/, which b0.mk takes as the final one.
if {$detailed_wires == 0} {
  file mkdir $stage_dir/unrouted
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
    }
  }
  write_db $stage_dir/unrouted/store_queue.odb
  write_def $stage_dir/unrouted/store_queue.def
  set physical_masters {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $stage_dir/unrouted/store_queue.v
  puts "eco_b0: written $stage_dir/unrouted/store_queue.odb, .def and .v, not extracted"
}

# Write the database
write_db $stage_dir/store_queue.odb
puts "eco_b0: written $stage_dir/store_queue.odb after [expr {[clock seconds] - $start_time}] s"
if {$markers > 0} {
  file rename -force $stage_dir/store_queue.odb $stage_dir/store_queue.markers.odb
  puts "eco_b0: detailed route left $markers markers, database kept as store_queue.markers.odb"
  exit 3
}
