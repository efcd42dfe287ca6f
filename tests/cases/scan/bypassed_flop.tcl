# Take the eleventh flop of chain 5 out of the chain

set block [ord::get_db_block]

# Follow a net through buffers and inverters to the next scan input
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Walk to the flop
set scan_input [next_scan_input [[$block findBTerm "scan_in\[5\]"] getNet]]
for {set position 0} {$position < 10 && $scan_input ne ""} {incr position} {
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
}
if {$scan_input eq ""} {
  error "case: chain 5 is shorter than 11 flops"
}

# Feed the next flop from the net in front of this one
set next [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
set net [$scan_input getNet]
$next disconnect
$next connect $net
puts "scan: [[$scan_input getInst] getName] bypassed in chain 5"
