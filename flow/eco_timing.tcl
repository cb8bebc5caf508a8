# Timing of a changed layout at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set timing_corner $::env(ECO_CORNER)
set spef $::env(ECO_SPEF)
set report $::env(ECO_REPORT)
set layout $::env(ECO_TIMING_ODB)
set role $::env(ECO_ROLE)
puts "eco timing: $role layout at the $timing_corner corner"

# Load one corner alone, as sign-off does. Port budgets count from the mean clock arrival, which differs by corner.
set ::env(CORNERS) $timing_corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $layout

# Find the spares that the change took, by a data input on a net that no tie cell drives
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set block [ord::get_db_block]
set taken {}
set changed_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
  set pins {}
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $name in {CLK SE SI} || [tied $net]} continue
    lappend pins [$inst getName]/$name
    if {[$iterm isInputSignal]} {
      set used 1
    }
  }
  if {$used} {
    lappend taken [$inst getName]
    lappend changed_pins {*}$pins
  }
}

# Take every net on a taken spare's data pins as changed, so that the base paths whose load grew count too
set changed_nets {}
if {[llength $changed_pins]} {
  set changed_nets [get_nets [lsort -unique [lmap net [get_nets -of_objects [get_pins $changed_pins]] { get_full_name $net }]]]
}
puts "eco timing: [llength $taken] spares taken, [llength $changed_nets] nets on their data pins"
if {$role eq "changed" && ![llength $taken]} {
  error "eco timing: the changed layout uses no spare cell"
}
if {$role eq "base" && [llength $taken]} {
  error "eco timing: the base layout uses spare cells: [join [lrange $taken 0 9] {, }]"
}

# Read the project's constraints against the built tree, between two reads of the parasitics. The constraints ask for
# clock arrivals, so the wires come first, and a load set after that is timed wrongly until the wires are read again.
read_spef $spef
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
read_spef $spef

# Time as sign-off does
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Summarize the worst slack, its total and the failing endpoints
proc summary {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return [list "" 0 0.0 0]
  }
  set worst [lindex $ends 0]
  set total 0.0
  set failing 0
  foreach path_end $ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
    if {[$path_end slack] < 0} {
      set total [expr {$total + [$path_end slack]}]
      incr failing
    }
  }
  list $worst [llength $ends] $total $failing
}

# Write the summary of all paths and of the changed ones
set channel [open $report w]
puts $channel "$role layout, $timing_corner corner alone, parasitics as sign-off extracts them, propagated clocks"
puts $channel "spares taken: [llength $taken], changed nets: [llength $changed_nets]"
foreach {side name} {max setup min hold} {
  lassign [summary $side] worst ends total failing
  puts $channel [format "%-5s %-5s worst slack %7.1f ps, total negative slack %9.1f ps, %d failing endpoints" $timing_corner $name \
    [expr {[$worst slack] * 1e12}] [expr {$total * 1e12}] $failing]
}
set changed_sides {}
foreach {side name} {max setup min hold} {
  if {![llength $changed_nets]} {
    puts $channel [format "%-5s %-5s changed paths: none" $timing_corner $name]
    continue
  }
  lassign [summary $side -through $changed_nets] worst ends total failing
  if {$worst eq ""} {
    puts $channel [format "%-5s %-5s changed paths: none" $timing_corner $name]
    continue
  }
  puts $channel [format "%-5s %-5s changed paths worst slack %7.1f ps, %d endpoints, %d failing, %s -> %s" $timing_corner $name \
    [expr {[$worst slack] * 1e12}] $ends $failing [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
  lappend changed_sides $side
}

# List the worst endpoints, all and changed
foreach {side name count} {max setup 20 min hold 10} {
  puts $channel "\nworst $name paths, one an endpoint"
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [$path_end pin]]]
  }
  if {[llength $changed_nets]} {
    puts $channel "\nworst changed $name paths, one an endpoint"
    foreach path_end [find_timing_paths -path_delay $side -through $changed_nets -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
      puts $channel [format "%8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [$path_end pin]]]
    }
  }
}
close $channel

# Add the worst changed paths in full
foreach {side name} {max setup min hold} {
  if {$side in $changed_sides} {
    set channel [open $report a]
    puts $channel "\nworst changed path, $name"
    close $channel
    report_checks -path_delay $side -through $changed_nets -format full_clock_expanded \
      -fields {capacitance slew input_pins nets} -digits 2 >> $report
  }
}
puts [exec head -8 $report]
