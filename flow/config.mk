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

# Both metal changes so far landed in the register block and the rebind sequencer. The four clusters nearest the most
# registers of those units take twice the mix, and the clusters that serve the fewest cells give up as much area.
export SPARE_FOCUS_UNITS = u_regs u_rebind_seq
export SPARE_FOCUS_CLUSTERS = 4
export SPARE_FOCUS_FLOPS = 8
export SPARE_FOCUS_MIX = INVx1 8 BUFx2 4 NAND2x1 6 NOR2x1 6 AOI21x1 4 OAI21x1 4 AOI22x1 2 OAI22x1 2 XOR2x2 2 XNOR2x2 2
export SPARE_TRIM_ORDER = INVx1 NAND2x1 NOR2x1 BUFx2 AOI21x1 OAI21x1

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

# Keep every buffer that repair finds, the ports' among them. At 800 ps repair removed the input buffer of
# req_in_hdr[77] and rebuffered the port itself, which then drove logic directly (trial f1250_try1).
export SKIP_BUFFER_REMOVAL = 1

# Count port budgets from the register nearest the fast corner's mean clock arrival, as sign-off does when it times
# that corner alone, so that hold repair reads the port paths as sign-off does. The register nearest the mean at both
# corners arrived 5.9 ps early at the fast corner on trial f1250_try1, and the flow read req_in_sb[9] at +10.8 ps of
# hold where a session of the fast corner alone read +16.7 ps (R10-02).
export PORT_REFERENCE_CORNER = fast

# Downsize cells after repair at global route where every path through them keeps 60 ps of setup, 15 ps above the
# release's +45 ps at SS, and their output slew stays under 60 ps. Repair sizes cells up for paths that end with
# slack to spare, and the spare clusters' cost in area and power is recovered there.
export RECOVER_POWER = 100
export RECOVER_POWER_MARGIN = 60
export RECOVER_POWER_SLEW = 60

# Each swap also keeps the setup of its input drivers, and the wires are read before the pass and again after it,
# when swaps on a worst path that fell below the start are undone. Judged at the swapped cell's output alone, on
# wires that hold repair had left partly unpriced, a flop's larger setup time had lowered the worst setup (R6-03).
export RECOVER_POWER_DRIVER_SETUP = 1
export RECOVER_POWER_FRESH_WIRES = 1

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
