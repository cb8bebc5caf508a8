# Port-binding unit layout settings

# Common settings
# The repository's root, unless a derivative's settings, which include these, have set it from their own place
FLOW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS := $(FLOW_ROOT)/flow

export DESIGN_NAME = pbu
export DESIGN_NICKNAME = pbu
export PLATFORM = asap7

# Flops and clock buffers come from the first flavor named.
export ASAP7_USE_VT = LVT SLVT

export CORNER = WC
export CORNERS = slow fast
export MACRO_NAME = fakeram7_128x64
export MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)

# The memory has a typical view only, so both corners read the same one.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# Keep the platform from replacing this list, since DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Signals may use M1 to M7. Routing starts at M2, because M1 holds the cells' own pins and rails.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_LAYERS = M8 M9
export SKIP_REPORT_METRICS = 1

# Import settings
export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT)/build/synth/pbu.v
export SDC_FILE ?= $(FLOW_ROOT)/constraints/pbu_func.sdc

# Floorplan settings
export OUTLINE_UTILIZATION = 0.56
export CORE_ASPECT_RATIO = 1.0

# Hold the outline fixed from RTL freeze: 56% starting utilization of the frozen RTL's netlist gave this core.
export CORE_AREA = 2.160 2.160 161.136 162.000
export DIE_AREA = 0 0 163.296 164.160

# Inset the core by eight rows, so that its corner lies on rows, sites and the M4 and M5 tracks alike.
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export CHANNEL_WIDTH = 20.0
export SHADOW_CHANNEL_WIDTH = 12.0
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/feed_points.tcl

# Placement settings
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_finish.tcl
export SCAN_CHAINS = 16
export SCAN_SE_FANOUT = 32

# Spare cells for metal-only changes, in clusters on a staggered grid. Every standard-cell site must lie within
# SPARE_REACH um (Manhattan) of a cluster. The grid pitch leaves 2 um of that for the cluster's own width and for the
# clusters that the memories push aside. Clusters keep 4 um clear of the memories' 2 um halos, where the pin channels run.
export SPARE_PITCH = 18
export SPARE_REACH = 20
export SPARE_REACH_MARGIN = 2
export SPARE_KEEP_OFF = 6

# Each cluster holds four scan flops on the core clock and twenty gates that can build any small cone
export SPARE_FLOPS = 4
export SPARE_MIX = INVx1 4 BUFx2 2 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 AOI22x1 1 OAI22x1 1 XOR2x2 1 XNOR2x2 1

# Clock settings
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_finish.tcl
export CONSTRAINTS_SDC = $(FLOW_ROOT)/constraints/pbu_func.sdc

# Price clock wires as M5, which has a third of the resistance that the platform estimates for clocks.
export CLOCK_WIRE_LAYER = M5

# Build with large LVT buffers, and hold the tree's skew under the specification's port limit of 5% of the period.
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
	-no_inverters -max_skew 30 -max_slew 45 -apply_ndr half

# Clock the memories 60 ps ahead of the flops. The memories whose clock pins face one channel share a buffer of their own,
# fed from the tree net within 45 um, or further if none is early enough, that brings them nearest that lead.
# Each clock pin loads 25 fF, too much for a leaf net. Smaller buffers make up the delay that a tree level lacks.
export MEMORY_CLOCK_LEAD = 60
export MEMORY_CLOCK_GROUP_REACH = 55
export MEMORY_CLOCK_REACH = 45
export MEMORY_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
	BUFx4_ASAP7_75t_L
export MEMORY_CLOCK_BUFFER_DELAY = 35
export MEMORY_CLOCK_TRIES = 10
export MEMORY_CLOCK_TOLERANCE = 5

# Restitch each core chain after the tree, leaf group by leaf group. A step between leaf nets takes 5 ps of skew (late
# capture less early launch less the shared credit) before it needs a hold cell. Past that each ps is priced as 1.5 um
# of wire, so that one delay cell of about 15 ps at FF weighs as much as a 22 um detour.
export SCAN_HOLD_ROOM = 5
export SCAN_HOLD_WIRE = 1.5

# Repair after the constraints are read again. The hold margin is the +8 ps that sign-off must keep at FF plus 3.1 ps,
# the most by which sign-off's extraction read hold below the global route's estimate on the ends near the margin.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 11.5
export SETUP_SLACK_MARGIN = 5

# Downsize cells after repair at global route where every path through them keeps 60 ps of setup, 15 ps above the
# release's +45 ps at SS, and their output slew stays under 60 ps. Repair sizes cells up for paths that end with
# slack to spare, and the spare clusters' cost in area and power is recovered there.
export RECOVER_POWER = 100
export RECOVER_POWER_MARGIN = 60
export RECOVER_POWER_SLEW = 60

# Let hold repair alone take the kit's LVT delay cells, which the platform's bar on xp cells takes out with the rest.
# They give about twice the hold delay per area of BUFx2 at a third of its leakage, and are too weak to serve setup.
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Hold the clock report to the memories' lead and to the port registers' distance from the mean, in ps
export MEMORY_CLOCK_WINDOW = 40 80
export PORT_CLOCK_WINDOW = 30

# Routing settings
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hold_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing settings
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layers.tcl
