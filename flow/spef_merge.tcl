# Merge of an extraction with estimates, for timing a change on a routed design
#
# OpenSTA's read_spef replaces every net's parasitics, and a net that the file
# does not name is then timed without wire; estimates made ahead of it are
# lost. A change on a routed design is therefore timed on one file: the
# extraction of the nets whose pins did not change, and the estimates of the
# others (estimate_parasitics -spef_file), their names written out and their
# values in the extraction's units, since the two files number their names
# differently and need not share units. Plain Tcl, so that it runs in any
# session.

# The value of a SPEF unit in farads or ohms
proc spef_unit {kind value unit} {
  set units [dict create C {FF 1e-15 PF 1e-12 NF 1e-9} R {OHM 1.0 KOHM 1e3}]
  if {![dict exists $units $kind [string toupper $unit]] || ![string is double -strict $value]} {
    puts "check: FAIL unknown SPEF unit '$value $unit' for $kind"
    exit 1
  }
  return [expr {$value * [dict get $units $kind [string toupper $unit]]}]
}

# Write to out the nets of extraction that changed does not name, then the
# nets of estimate that it names. changed is a dict whose keys are net names
# without escapes. Returns {nets left_out estimated}: the extraction's nets,
# those of them left out, and the estimated nets written.
proc merge_spef {extraction estimate changed out_file} {
  set in [open $extraction]
  set out [open $out_file w]
  set names [dict create]
  set skip 0
  set nets 0
  set left_out 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> ref]} {
      incr nets
      set name [expr {[dict exists $names $ref] ? [dict get $names $ref] : $ref}]
      if {[dict exists $changed [string map {\\ ""} $name]]} {
        set skip 1
        incr left_out
        continue
      }
    } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> ref name]} {
      dict set names $ref $name
    } elseif {[regexp {^\*([CR])_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      set extraction_unit($kind) [spef_unit $kind $value $unit]
    }
    puts $out $line
  }
  close $in
  if {$nets == 0 || ![info exists extraction_unit(C)] || ![info exists extraction_unit(R)]} {
    puts "check: FAIL no net or no unit read from $extraction"
    exit 1
  }

  # Add the estimated nets, their names written out
  set in [open $estimate]
  set names [dict create]
  set copy 0
  set estimated 0
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> ref name]} {
      dict set names $ref $name
      continue
    }
    if {[regexp {^\*([CR])_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      set scale($kind) [expr {[spef_unit $kind $value $unit] / $extraction_unit($kind)}]
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> ref]} {
      set section D_NET
      if {![info exists scale(C)] || ![info exists scale(R)]} {
        puts "check: FAIL $estimate gives no units ahead of its nets"
        exit 1
      }
      set name [expr {[dict exists $names $ref] ? [dict get $names $ref] : $ref}]
      set copy [dict exists $changed [string map {\\ ""} $name]]
      if {$copy} {
        incr estimated
        puts $out ""
      }
    }
    if {!$copy} {
      continue
    }
    set words {}
    foreach word [regexp -all -inline {\S+} $line] {
      if {[regexp {^(\*[0-9]+)(:.*)?$} $word -> ref rest]} {
        if {![dict exists $names $ref]} {
          puts "check: FAIL $estimate names $ref without a name map entry"
          exit 1
        }
        set word [dict get $names $ref]$rest
      }
      lappend words $word
    }
    # Write capacitance and resistance in the extraction's units
    if {$section eq "D_NET"} {
      lset words 2 [expr {[lindex $words 2] * $scale(C)}]
    } elseif {$section in {CAP RES} && [string is integer -strict [lindex $words 0]]} {
      lset words end [expr {[lindex $words end] * $scale([expr {$section eq "CAP" ? "C" : "R"}])}]
    }
    puts $out [join $words " "]
    if {$section eq "END"} {
      set copy 0
    }
  }
  close $in
  close $out
  if {$estimated < $left_out} {
    puts "check: FAIL $estimate gave $estimated nets, fewer than the $left_out whose pins changed"
    exit 1
  }
  return [list $nets $left_out $estimated]
}
