# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Simulator command for a file list, a top module and a seed, in four states
sim_command = $(SIM_TOOL) sim -f $(1) --timescale 1ns/1ps --top $(2) --seed $(3)

# Version line of the router, for the flow's stage records
PNR_VERSION = $(PNR_TOOL) -version 2>&1 | head -1

# Mapping of an ECO's changed cones onto the spare kinds, called by scripts/eco_patch.py
ECO_MAP_ARGS = --map-command "$(SYNTH_TOOL) tools/eco_map.tcl in={in} out={out} liberty={liberty} cells={cells}"
