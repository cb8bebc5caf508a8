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
