# Move one filter group's register leaf 40 um away from its registers

set block [ord::get_db_block]
set step [expr {40 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match clkbuf_*gen_group*group_clk [$inst getName]]} {
    continue
  }
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x > $step ? $x - $step : $x + $step}] $y
    puts "case: moved [$inst getName] by 40 um"
    break
  }
}
