# 1.25 GHz speed grade layout settings: only what differs from the base's, whose settings come first

# Common settings
# The base's settings take the scripts' folder from the repository's root, which lies two folders above this file.
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FLOW_ROOT)/flow/config.mk

# Placement settings
# Both metal changes so far landed in the register block and the rebind sequencer. The four clusters nearest the most
# registers of those units take twice the mix, as in the 16-entry derivative, and the clusters that serve the fewest
# cells give up as much area.
export SPARE_FOCUS_UNITS = u_regs u_rebind_seq
export SPARE_FOCUS_CLUSTERS = 4
export SPARE_FOCUS_FLOPS = 8
export SPARE_FOCUS_MIX = INVx1 8 BUFx2 4 NAND2x1 6 NOR2x1 6 AOI21x1 4 OAI21x1 4 AOI22x1 2 OAI22x1 2 XOR2x2 2 XNOR2x2 2
export SPARE_TRIM_ORDER = INVx1 NAND2x1 NOR2x1 BUFx2 AOI21x1 OAI21x1

# Clock settings
# Repair at 800 ps removed the input buffer of req_in_hdr[77] and rebuffered the port itself, which then drove logic
# directly (trial f1250_try1). Keep every buffer that repair finds, the ports' among them.
export SKIP_BUFFER_REMOVAL = 1

# Count port budgets from the register nearest the fast corner's mean clock arrival, as sign-off does when it times
# that corner alone, so that hold repair reads the port paths as sign-off does. On the trial the register nearest the
# mean at both corners arrived 5.9 ps early at the fast corner, and the flow read req_in_sb[9] at +10.8 ps of hold
# where a session of the fast corner alone read +16.7 ps.
export PORT_REFERENCE_CORNER = fast

# Routing settings
# Keep the setup of each downsized cell's input drivers, and read the wires before the downsizing pass and after it,
# as the 16-entry derivative does (the fall in setup during that pass on the release 1.2 base).
export RECOVER_POWER_DRIVER_SETUP = 1
export RECOVER_POWER_FRESH_WIRES = 1
