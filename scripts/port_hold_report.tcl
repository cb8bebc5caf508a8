# Hold at the fast corner on input port paths, read as the flow reads it and as sign-off reads it

source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(PORT_HOLD_STAGE)
set corners $::env(PORT_HOLD_CORNERS)
set report $::env(PORT_HOLD_REPORT)

# Load the stage with the corners asked for, the flow's both or the fast one alone as sign-off loads it
set ::env(CORNERS) $corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the stage's own constraints, whose budgets count from the register that the clock stage chose, or the
# constraints afresh on this layout, at the corner that the flow's settings name if they name one
if {$::env(PORT_HOLD_SDC) eq "stage"} {
  read_sdc $::env(RESULTS_DIR)/$stage.sdc
} else {
  if {[info exists ::env(PORT_REFERENCE_CORNER)]} {
    source [file join [file dirname [file normalize [info script]]] .. flow port_reference.tcl]
  }
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
}
set_propagated_clock [all_clocks]

# Read the given extraction for each corner, else the stage's own
foreach corner $corners {
  set spef [expr {[info exists ::env(PORT_HOLD_SPEF_[string toupper $corner])] ? $::env(PORT_HOLD_SPEF_[string toupper $corner]) : "$::env(RESULTS_DIR)/$stage.spef"}]
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}

# Name the library that each corner takes the ports' driving cell from
set channel [open $report w]
puts $channel "stage $stage, corners $corners, constraints $::env(PORT_HOLD_SDC)[expr {[info exists ::port_reference_corner] ? ", budgets at the $::port_reference_corner corner" : ""}]"
foreach cell [get_lib_cells */BUFx4_ASAP7_75t_L] {
  puts $channel "library cell BUFx4_ASAP7_75t_L in [[$cell liberty_library] name]"
}

# Report the worst input port paths at the fast corner, with slews and net delays
set paths [find_timing_paths -from [all_inputs] -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
  puts $channel [format "hold %7.2f ps  %s -> %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end startpoint]] \
    [get_full_name [$path_end pin]]]
}
close $channel

# Show the worst path in full, or the path from the port asked for
set port [expr {[info exists ::env(PORT_HOLD_PATH_FROM)] ? $::env(PORT_HOLD_PATH_FROM) : [get_full_name [[lindex $paths 0] startpoint]]}]
report_checks -path_delay min -corner fast -from [get_ports $port] -fields {slew cap input_pins} -digits 2 \
  -format full_clock_expanded >> $report
puts [exec cat $report]
