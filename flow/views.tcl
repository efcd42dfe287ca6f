# Store queue hand-off views

source [file join [file dirname [info script]] setup.tcl]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? [file normalize $::env(FINAL_DIR)] : "$build_dir/final"}]
set stage_dir [expr {[info exists ::env(VIEWS_DIR)] ? [file normalize $::env(VIEWS_DIR)] : "$build_dir/views"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? [file normalize $::env(WORK_DIR)] : $stage_dir}]
file mkdir $stage_dir $work_dir
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "model"}]
puts "views: reading $final_dir"

# Write the abstract from the final database
if {$stage eq "abstract"} {
  read_db $final_dir/store_queue.odb
  write_abstract_lef -bloat_occupied_layers $stage_dir/store_queue.lef
  puts "views: written $stage_dir/store_queue.lef"
  exit
}

# Write a mode's constraints with the port budgets resolved
# The project's SDC takes its port budgets from the layout's mean clock arrival by a
# procedure of the sign-off tool, which integration does not have. The written copy
# holds the figures that this layout gave at SS.
if {$stage eq "sdc"} {
  set mode $::env(MODE)
  suppress_message STA 1212
  define_corners ss
  foreach file [concat $lib_files(ss) $macro_libs] {
    read_liberty -corner ss $file
  }
  read_db $final_dir/store_queue.odb
  set ::clock_tree_built 1
  read_sdc $project_root/constraints/$mode.sdc
  source $rc_setup
  read_spef -corner ss $final_dir/store_queue.spef
  write_sdc -digits 1 $stage_dir/store_queue_$mode.sdc
  puts "views: written $stage_dir/store_queue_$mode.sdc from constraints/$mode.sdc"
  exit
}

# Read the final database at one corner
# Each corner gets a session of its own. With several corners loaded, the fast
# model takes the slow corner's clock-to-output times.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni $corners} {
  utl::error FLW 80 "views: CORNER must be one of $corners, not '$corner'"
}
suppress_message STA 1212
define_corners $corner
foreach file [concat $lib_files($corner) $macro_libs] {
  read_liberty -corner $corner $file
}
read_db $final_dir/store_queue.odb

# Copy the functional constraints without the input driving cell
# The model would count the clock port's driver into every arc (about 30 ps at
# ss), and the top then counts its own driver a second time.
set input [open $sdc_func]
set kept {}
set dropped 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $input
if {$dropped != 1} {
  utl::error FLW 81 "views: expected one set_driving_cell line in $sdc_func, found $dropped"
}
set sdc $work_dir/func_$corner.sdc
set output [open $sdc w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "views: $corner constraints from $sdc, set_driving_cell left out"

# Read the constraints with the tree built, then the parasitics
set ::clock_tree_built 1
read_sdc $sdc
source $rc_setup
read_spef -corner $corner $final_dir/store_queue.spef

# Report the block's own slack at this corner
puts [format "views: %s setup worst slack %.1f ps, hold worst slack %.1f ps" $corner \
  [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]

# Write the timing model
# The cell keeps the block's name, so that an instance at the top binds to it.
set start [clock seconds]
set model $stage_dir/store_queue_$corner.lib
set raw_model $work_dir/store_queue_$corner.raw.lib
write_timing_model -library_name store_queue_$corner -cell_name store_queue $raw_model
puts "views: written $raw_model in [expr {[clock seconds] - $start}] s"

# Turn the supply pins into pg_pins
# The model writer lists VDD and VSS as untimed input pins. Their groups are replaced by
# pg_pin groups on voltage maps at the corner's supply, and every signal pin names them.
set input [open $raw_model]
set text [read $input]
close $input
set voltage [dict get $corner_voltage $corner]
set count [regsub {(\n\s*nom_voltage\s*:[^;\n]*;?)} $text \
  "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
if {$count != 1} {
  utl::error FLW 82 "views: no nom_voltage line in $raw_model"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "\n(\\s*)pin\\(\"?$supply\"?\\)\\s*\\{\[^{}\]*\\}"
  set count [regsub $pattern $text \
    "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}" text]
  if {$count != 1} {
    utl::error FLW 83 "views: found $count untimed $supply pins in $raw_model, expected 1"
  }
}
set pins [regsub -all {(\n(\s*)pin\("?[^")]+"?\)\s*\{)} $text \
  "\\1\n\\2  related_power_pin : VDD;\n\\2  related_ground_pin : VSS;" text]
set output [open $model w]
puts -nonewline $output $text
close $output
puts "views: written $model with VDD and VSS as pg_pins at $voltage V, $pins signal pins related to them"

# Read the model back, which fails on a syntax error
# The writer keeps a library of the same name, so the reader warns (STA-1140) and reads it again.
read_liberty $model
puts "views: $model reads back"
