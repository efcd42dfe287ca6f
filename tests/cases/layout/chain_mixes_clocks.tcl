# Clock the first flop of the reg_clk chain from clk

set block [ord::get_db_block]
set net [[[$block findInst scan_in_buffer_16] findITerm Y] getNet]
set first [lindex [lsearch -inline -index 0 [scan_loads $net 0] si] 1]
set clock_net [[$block findBTerm clk] getNet]
[$first findITerm CLK] disconnect
[$first findITerm CLK] connect $clock_net
