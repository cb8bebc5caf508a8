# Port-binding unit revision 2, a metal-only change on the base layers of release 1.2

include = ["signoff/pbu.limits.toml", "signoff/pbu.sources.toml"]
design = "build/eco/revision_2/design.json"
patience = 3

# The synthesized netlist is the changed RTL's, and the design description points at the patched copies of the
# RTL and the testbench
[files]
synth = "build/eco/revision_2/synth/pbu.v"
def = "build/flow/results/asap7/pbu/eco_revision_2/6_final.def"
gds = "build/flow/results/asap7/pbu/eco_revision_2/6_final.gds"

# Every cell, fill and tap stands where the base layout put it, and the spare flops were already on the tree
[frozen]
start = "build/flow/results/asap7/pbu/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change reconnects spare cells of the base layers and reroutes only the nets whose pins changed"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pbu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbu_shift.sdc"]

# asynchronous resets at the pins, each into the reset synchroniser of its clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets at the pins, each into the reset synchroniser of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.apb_req", "u_apb_bridge.core_ack", "u_apb_bridge.core_busy"]
reason = "four-phase handshake levels, each into a two-flop synchroniser of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.apb_write", "u_apb_slave.apb_addr", "u_apb_slave.apb_wdata", "u_apb_bridge.core_rdata", "u_apb_bridge.core_error"]
reason = "held stable while the request or acknowledge level is high, and sampled only after its synchronised copy says so"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement and the RTL ties scan_out low"
