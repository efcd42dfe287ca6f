# Move a synchronizer's first stage to the end of the reg_clk chain

set block [ord::get_db_block]
set stage [$block findInst u_reg_port.acknowledge_synchronizer.first_stage_reg]
set out_buffer [$block findInst scan_out_buffer_16]
if {$stage eq "NULL" || $out_buffer eq "NULL"} {
  error "case: first stage or scan_out_buffer_16 not found"
}

# Find the flop after the stage and the last flop of the chain
set stage_in [[$stage findITerm SI] getNet]
set stage_out [[$stage findITerm QN] getNet]
set next [[lindex [lsearch -inline -index 0 [scan_loads $stage_out 0] si] 1] findITerm SI]
set last_out [[$out_buffer findITerm A] getNet]

# Take the stage out of its place and put it after the last flop
$next disconnect
$next connect $stage_in
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect $last_out
[$out_buffer findITerm A] disconnect
[$out_buffer findITerm A] connect $stage_out
