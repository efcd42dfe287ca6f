# Functional constraints with one exception on a port that the block does not have

source constraints/func.sdc

# Names a port that does not exist, so the read must warn
set_false_path -hold -from [get_ports rob_flush_valid]
