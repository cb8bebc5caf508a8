# 16-entry derivative layout settings: only what differs from the base's, whose settings come first

# Common settings
# The base's settings take the scripts' folder from the repository's root, which lies two folders above this file.
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FLOW_ROOT)/flow/config.mk

# Floorplan settings
# Hold the outline fixed: 56% starting utilization of the derivative's own netlist (70,621 cells, 11,164.4 um2 after
# scan, 3,611.5 um2 of memories) gave this core, 55.86% and aspect 1.008, at the base's core margin.
export CORE_AREA = 2.160 2.160 165.456 164.160
export DIE_AREA = 0 0 167.616 166.320

# Placement settings
# Both metal changes so far landed in the register block and the rebind sequencer. The four clusters nearest the most
# registers of those units take twice the mix, and the clusters that serve the fewest cells give up as much area.
export SPARE_FOCUS_UNITS = u_regs u_rebind_seq
export SPARE_FOCUS_CLUSTERS = 4
export SPARE_FOCUS_FLOPS = 8
export SPARE_FOCUS_MIX = INVx1 8 BUFx2 4 NAND2x1 6 NOR2x1 6 AOI21x1 4 OAI21x1 4 AOI22x1 2 OAI22x1 2 XOR2x2 2 XNOR2x2 2
export SPARE_TRIM_ORDER = INVx1 NAND2x1 NOR2x1 BUFx2 AOI21x1 OAI21x1

# Routing settings
# Downsizing at global route judged each swap at the swapped cell's output alone, on wires that hold repair had left
# partly unpriced. A flop's larger setup time lowered the worst setup, and the pass's own figure read 2 ps low. Each
# swap now also keeps the setup of its input drivers, and the wires are read before the pass and again after it,
# when swaps on a worst path that fell below the start are undone.
export RECOVER_POWER_DRIVER_SETUP = 1
export RECOVER_POWER_FRESH_WIRES = 1
