# Store queue synthesis

yosys -import
source [file join [file dirname [info script]] setup.tcl]

set out_dir $build_dir/synth
file mkdir $out_dir
puts "synth: writing to $out_dir"

# Read cell and macro views
# Only the slow corner is read, so ABC and dfflibmap size against the setup corner.
read_liberty -lib -overwrite -setattr liberty_cell {*}$lib_files($synth_corner) {*}$macro_libs

# Read the source list
# SYNTH_SOURCE names another tree that holds a design.json and its files, such as a patched copy.
set source_root $project_root
if {[info exists ::env(SYNTH_SOURCE)] && $::env(SYNTH_SOURCE) ne ""} {
    set source_root [file normalize [file join $project_root $::env(SYNTH_SOURCE)]]
    puts "synth: sources from $source_root"
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set rtl_files {}
foreach file [exec $python -c {import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))} $source_root/design.json] {
    lappend rtl_files $source_root/$file
}

# Elaborate with one module per instance
# read_slang elaborates at once, so the depth is set with -G rather than chparam. The clock gate
# is read as a black box, so its latch is never inferred and the map below replaces it whole.
set parameters {}
if {[info exists ::env(L1_DEPTH)] && $::env(L1_DEPTH) ne ""} {
    lappend parameters -G L1_DEPTH=$::env(L1_DEPTH)
    puts "synth: L1_DEPTH $::env(L1_DEPTH)"
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
read_slang --top $design_name --keep-hierarchy --ignore-assertions --threads $threads \
    --blackboxed-module clock_gate {*}$parameters {*}$rtl_files
hierarchy -check -top $design_name

# Map clock gates
techmap -map $project_root/flow/clock_gate_map.v
hierarchy -top $design_name

# Run coarse synthesis
# FSM extraction is left out to keep every state register under its RTL name.
synth -top $design_name -nofsm -run :fine
opt -fast -full
memory_map
opt -full

# Map adders and comparators
set adder_map kogge-stone
if {[info exists ::env(SYNTH_ADDER)]} {
    set adder_map $::env(SYNTH_ADDER)
}
if {$adder_map eq "brent-kung"} {
    techmap
} else {
    techmap -map +/techmap.v -map +/choices/$adder_map.v
}
opt -fast -purge

# Name flops after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $lib_files($synth_corner) *SEQ_[dict get $vt_file_tag $vt_primary]_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic
# Each unit is mapped on its own and flattened afterwards, so its cells keep the unit's instance
# path as a prefix. The search units and the rest each get their own script and flavours.
set abc_scripts [dict create \
    nf "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;strash;&get,-n;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p" \
    sop "+strash;&get,-n;&st;&syn2;&if,-g,-K,6;&synch2;&st;&if,-g,-K,6;&synch2;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p" \
    syn "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c" \
    map "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"]

# Use SOP balancing (&if -g) on the search units and &nf elsewhere. On placed estimates the first
# took 240 ps off the search cone against map, and the second gave 23% fewer cells than map.
set abc_search syn
set abc_logic nf
set abc_delay_search 900
set abc_delay_logic 900
foreach {variable name} {abc_search SYNTH_ABC_SEARCH abc_logic SYNTH_ABC vt_search SYNTH_VT_SEARCH
        vt_logic SYNTH_VT_LOGIC abc_delay_search SYNTH_DELAY_SEARCH abc_delay_logic SYNTH_DELAY} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
puts "synth: search units with $abc_search in $vt_search, other logic with $abc_logic in $vt_logic"

set constraint_file $out_dir/abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell $abc_driver_cell"
puts $constraint_channel "set_load $abc_load_ff"
close $constraint_channel

proc flavour_libraries {flavours} {
    global lib_files synth_corner vt_file_tag
    set arguments {}
    foreach vt $flavours {
        set tag [dict get $vt_file_tag $vt]
        foreach file $lib_files($synth_corner) {
            if {[string match "*_${tag}_*" [file tail $file]] && ![string match "*SEQ*" $file]} {
                lappend arguments -liberty $file
            }
        }
    }
    return $arguments
}

set search_selection {}
set other_selection *
foreach module $search_modules {
    lappend search_selection $module*
    lappend other_selection $module* %d
}
abc -script [dict get $abc_scripts $abc_search] -D $abc_delay_search -constr $constraint_file \
    {*}[flavour_libraries $vt_search] {*}$dont_use_args {*}$search_selection
abc -script [dict get $abc_scripts $abc_logic] -D $abc_delay_logic -constr $constraint_file \
    {*}[flavour_libraries $vt_logic] {*}$dont_use_args {*}$other_selection
opt_clean -purge

# Flatten, keeping unit prefixes
yosys rename -enumerate -pattern _%_
flatten
opt_clean -purge

# Tie constants and buffer feed-throughs
# Every constant bit gets its own tie cell, so no two output ports share a net.
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$vt_primary A Y
yosys rename -enumerate -pattern _top%_
check -assert -mapped

# Write netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/store_queue.v
puts "synth: wrote $out_dir/store_queue.v"

# Report cells and area
set stat_arguments {}
foreach file [concat $lib_files($synth_corner) $macro_libs] {
    lappend stat_arguments -liberty $file
}
tee -q -o $out_dir/stat.txt stat {*}$stat_arguments

proc count_cells {pattern} {
    set text [tee -q -s result.string select -count $pattern]
    if {![regexp {^(\d+) objects} [string trim $text] -> count]} {
        error "synth: cannot read the count of $pattern from '$text'"
    }
    return $count
}

proc cell_area {pattern} {
    global stat_arguments
    if {[count_cells $pattern] == 0} {
        return 0.0
    }
    set text [tee -q -s result.string stat {*}$stat_arguments $pattern]
    if {![regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area]} {
        error "synth: no chip area for $pattern"
    }
    return $area
}

set rows {}
lappend rows [list "all cells" [count_cells t:*] [cell_area t:*]]
lappend rows [list "standard cells" [count_cells t:*_ASAP7_75t_*] [cell_area t:*_ASAP7_75t_*]]
foreach vt $vt_flavours {
    lappend rows [list "  flavour $vt" [count_cells t:*_ASAP7_75t_$vt] [cell_area t:*_ASAP7_75t_$vt]]
}
lappend rows [list "flops" [count_cells t:DFF*] [cell_area t:DFF*]]
lappend rows [list "clock gates" [count_cells t:ICG*] [cell_area t:ICG*]]
lappend rows [list "buffers" [count_cells t:BUF*] [cell_area t:BUF*]]
lappend rows [list "tie cells" [count_cells t:TIE*] [cell_area t:TIE*]]
foreach macro $macro_names {
    lappend rows [list "macro $macro" [count_cells t:$macro] [cell_area t:$macro]]
}

set standard_cells [lindex $rows 1 1]
set logic_cells [expr {$standard_cells - [count_cells t:BUF*] - [count_cells t:TIE*]}]

set unit_cells [dict create]
foreach name [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"] {
    set name [lindex [split $name /] end]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr unit_cells $unit
}

set report [open $out_dir/report.txt w]
puts $report "Store queue synthesis report (written by flow/synth.tcl)"
puts $report ""
puts $report "L1_DEPTH        [expr {[info exists ::env(L1_DEPTH)] && $::env(L1_DEPTH) ne "" ? $::env(L1_DEPTH) : "RTL default"}]"
puts $report "Liberty corner  [dict get $corner_tag $synth_corner]"
puts $report "ABC scripts     search units $abc_search (target $abc_delay_search ps), other logic $abc_logic (target $abc_delay_logic ps)"
puts $report "Adder map       $adder_map"
puts $report "Flavours        flops $vt_primary, search units $vt_search, other logic $vt_logic"
puts $report ""
puts $report [format "%-28s %8s %12s" group cells "area (um2)"]
foreach row $rows {
    lassign $row label count area
    puts $report [format "%-28s %8d %12.1f" $label $count $area]
}
puts $report ""
puts $report [format "%-28s %8d" "logic cells (no buf, tie)" $logic_cells]
foreach vt $vt_flavours {
    set share [expr {$standard_cells ? 100.0 * [count_cells t:*_ASAP7_75t_$vt] / $standard_cells : 0.0}]
    puts $report [format "%-28s %7.1f%%" "share of flavour $vt" $share]
}
puts $report ""
puts $report [format "%-28s %8s" unit cells]
foreach unit [lsort -dictionary [dict keys $unit_cells]] {
    puts $report [format "%-28s %8d" $unit [dict get $unit_cells $unit]]
}
close $report
puts "synth: wrote $out_dir/report.txt"
