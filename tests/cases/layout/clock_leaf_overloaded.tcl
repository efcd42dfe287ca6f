# Drive a leaf net of the clock tree with eight flops or more from a HB1xp67 delay cell, which
# no flavour of that cell can drive within the clock slew limit

set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set driver ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_} [$net getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops >= 8} {
    break
  }
  set driver ""
}
if {$driver eq "" || $weak eq "NULL"} {
  puts "check: FAIL no leaf driver of the clock tree, or no HB1xp67, to weaken"
  exit 1
}
puts "case: [$driver getName] from [[$driver getMaster] getName] to HB1xp67_ASAP7_75t_R"
$driver swapMaster $weak
