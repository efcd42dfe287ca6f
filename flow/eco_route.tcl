# Store queue ECO routing

# Remove the detailed wires of some nets
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Read the nets named by the markers of a detailed route report
proc marker_nets {block report} {
  set nets [dict create]
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    # Read the names from the raw line, since list parsing would drop their escapes
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# Route the nets without wires, with every other net's wires in place
# On a design that has wires, the router's first three passes route only the
# nets without wires, and its later passes repair the markers that are left,
# moving any wire near a marker, old or new. Spacing is checked between all
# nets alike. The router keeps its own copy of the design after a run, and a
# second run in the same session stopped on the guides of nets that the first
# had routed (DRT-0218), so each session routes once. Returns the marker count
# of the last pass.
#
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a net that the change did not touch: on a clean build of A0 the
# post-route repair legalized four new cells, and the router then stopped on
# the scan enable pin of a flop beside them. With access_db given, the wires of
# the nets of those pins are then removed, the database is written there, and
# the session exits 4, so that a new session (flow/eco_markers.tcl with no
# marker report) routes them again.
proc route_incremental {report tag end_iteration {access_db ""}} {
  file delete -force $report
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1 \
      -droute_end_iter $end_iteration
  } message]
  set log [utl::teeStringEnd]
  if {$failed && $access_db ne "" && [string match *DRT-1231* $message]} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach {- pin} [regexp -all -inline {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $log] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        puts "check: FAIL pin $pin of DRT-1231 not found"
        exit 1
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "check: FAIL pin $pin of DRT-1231 has no net"
        exit 1
      }
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    if {[dict size $nets] == 0} {
      puts "check: FAIL detailed route stopped on DRT-1231, and no pin was read from its log"
      exit 1
    }
    set removed [destroy_wires [dict values $nets]]
    write_db $access_db
    puts "$tag: detailed route stopped on DRT-1231 after [expr {[clock seconds] - $start}] s; the wires of [dict size $nets] nets of pins without access ([join [dict keys $nets] {, }]) removed ($removed), written $access_db for a new session"
    exit 4
  }
  if {$failed} {
    puts "check: FAIL detailed route stopped: $message"
    exit 1
  }
  set markers ""
  foreach line [split $log "\n"] {
    regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> markers
  }
  if {$markers eq ""} {
    puts "check: FAIL no marker count in the detailed route log"
    exit 1
  }
  puts "$tag: detailed route took [expr {[clock seconds] - $start}] s and left $markers markers"
  return $markers
}

# Note the route guides of some nets, before their wires are removed
# Returns a dictionary from net name to guides, each guide a list of layer,
# via layer, box and flags. Nets without guides are left out.
proc save_guides {nets} {
  set saved [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides] > 0} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

# Put saved guides back beside the ones that a new global route gave
# A guide already present (same layer and box) is not added twice. Returns
# the number of guides added.
proc restore_guides {block saved} {
  set added 0
  dict for {name guides} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "check: FAIL net $name of the saved guides not found"
      exit 1
    }
    set present [dict create]
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      dict set present [list [[$guide getLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]] 1
    }
    foreach item $guides {
      lassign $item layer via_layer box congested to_term jumper
      if {[dict exists $present [list [$layer getName] {*}$box]]} {
        continue
      }
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
      if {$guide eq "NULL" || $guide eq ""} {
        puts "check: FAIL guide of $name on [$layer getName] not created"
        exit 1
      }
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
      incr added
    }
  }
  return $added
}
