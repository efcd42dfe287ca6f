# Tie the test enable of the drain queue's clock gate low

set block [ord::get_db_block]
set gate [$block findInst u_drain.u_queue_gate.gate]
set tie ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set tie $inst
    break
  }
}
if {$gate eq "NULL" || $tie eq ""} {
  error "case: clock gate or tie cell not found"
}

set enable [$gate findITerm SE]
$enable disconnect
$enable connect [[$tie findITerm L] getNet]
puts "scan: [$gate getName]/SE tied to [$tie getName]"
