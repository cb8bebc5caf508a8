# Metal-only change on the spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set block [ord::get_db_block]

# Record every cell's master and place, to show afterwards that the base layers stand as they were
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Open the global routes, then connect the spares as the patch says
global_route -start_incremental
source $::env(ECO_PATCH)
if {![info exists ::eco_nets] || [llength $::eco_nets] == 0} {
  error "eco: the patch names no changed net"
}

# Drop the wires of every net whose pins changed, and route those nets again
set destroyed 0
foreach name [lsort -unique $::eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the patch names net $name, which the layout lacks"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength [lsort -unique $::eco_nets]] nets changed, $destroyed of them had wires"

# List the changed nets for the record of the windows that their wires cross
set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $channel [join [lsort -unique $::eco_nets] "\n"]
close $channel
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route in detail with the base layout's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 {*}$route_args

# Antenna repair would add diodes, which a metal-only change can't, so a violation stops the stage
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antennas > 0} {
  error "eco: $antennas nets break the antenna rule after the change, and no diode may be added"
}
if {![design_is_routed]} {
  error "eco: some nets are left unrouted"
}

# Confirm that no cell was added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name moved or resized"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: the base layers changed: [join [lrange $changed 0 9] {, }]"
}
puts "eco: [dict size $cells_before] cells, none added, removed, moved or resized"

# Write the changed layout as the flow's filled stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
