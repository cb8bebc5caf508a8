# Port-binding unit at 1.25 GHz, the speed grade of the 12-entry block

# The grade takes over the 12-entry block's outline, so its grid meets the boundary at the same feed points.
include = ["signoff/pbu_f1250.limits.toml", "signoff/pbu.sources.toml"]
design = "build/f1250/design.json"
patience = 3

# routed layout, replaced in CI by the placed DEF (-D layout=PATH)
[vars]
layout = "build/flow/results/asap7/pbu/f1250/6_final.def"

# The design description points at the grade's copies of the RTL and the testbench, with clk at 0.800 ns
[files]
synth = "build/f1250/synth/pbu.v"
def = "$layout"
gds = "build/flow/results/asap7/pbu/f1250/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pbu_f1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbu_f1250_shift.sdc"]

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
reason = "held stable while the request or acknowledge level is high, and sampled only after its synchronised copy says so. After a core reset the bridge starts no transfer for 40 clk cycles, so the answer stays stable while the slave can still capture it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement and the RTL ties scan_out low"
