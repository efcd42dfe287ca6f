# Swap the loads of ld0_mask[0] and ld0_mask[1] in a netlist, which the netlist trace comparison must reject
s/(ld0_mask\[0\])/(ld0_mask_swapped)/g
s/(ld0_mask\[1\])/(ld0_mask[0])/g
s/(ld0_mask_swapped)/(ld0_mask[1])/g
