include = "signoff/store_queue.limits.toml"
name = "store_queue_b0"
design = "$build/b0/design_b0.json"

# Build folder of the flow, so that a run in another folder can be judged with -D build=FOLDER,
# and A0's database that the ECO started from, which is A0's final one unless -D a0=FILE names another
[vars]
build = "build"
a0 = "$build/final/store_queue.odb"

[files]
synth = "$build/b0/synth/store_queue.v"
odb = "$build/b0/final/store_queue.odb"
gds = "$build/b0/final/store_queue.gds"

# Project's own models of the kit's register files
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, and the new flops join them in the ECO, so the RTL has the ports alone"

# Bit 4 of each wait index
[[allow]]
what = "constant_output"
names = ["fw0_wait_index[4]", "fw1_wait_index[4]"]
reason = "at depth 16 an index has four bits, and bit 4 keeps the tie cell of stepping A0"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level_reg", "u_reg_port.acknowledge_level_reg", "u_reg_port.core_ready_reg"]
reason = "request and acknowledge levels of the four-phase handshake, and the clk side's out-of-reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write_reg", "u_reg_port.hold_address[*]_reg", "u_reg_port.hold_wdata[*]_reg"]
to = ["u_reg_port.hold_rdata[*]_reg", "u_reg_port.watermark[*]_reg"]
reason = "request fields held on reg_clk from the request until its acknowledge, and used on clk only when the synchronized request is served"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_rdata[*]_reg"]
to = ["u_reg_port.reg_rdata[*]_reg"]
reason = "read data held on clk while the acknowledge is high, and captured on reg_clk only when the synchronized acknowledge completes the request"

# The ECO starts from A0's routed database
[frozen]
start = "$a0"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # Each search's wait flag register, a new sink of the leaf net of its forward_status registers
  "gen_search*.u_search.forward_wait_reg",
  # Each search's four wait index registers, new sinks of the same leaf net
  "gen_search*.u_search.forward_wait_index*_reg",
]
reason = "stepping B0 is an ECO on A0's layout, which freezes the ports, pins and their order, the outline, the macros, the clock tree and every placed cell; the ten wait registers that B0 adds are the only new sinks of A0's clock tree, each on the leaf net that clocks its search's forward_status registers"

# ECO limits: at most 250 cells added or resized, at most 2% of A0's 55,988 standard cells moved
[[goal]]
figure = "cells_added_or_resized"
value = "cells_added + cells_resized"
max = 250

[[goal]]
figure = "cells_moved"
max = 1119
