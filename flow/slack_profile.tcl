# Setup slack by endpoint and by unit, and the worst paths of each group

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(PROFILE_STEP)
set report $::env(REPORTS_DIR)/${step}_slack_profile.rpt

# Load the slow corner alone, with ideal clocks before the tree and propagated ones after it
set ::env(CORNERS) slow
if {[string match 3_* $step]} {
  load_design $step.odb 2_floorplan.sdc
  estimate_parasitics -placement
} else {
  load_design $step.odb $step.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# Sort each register and port endpoint of the core clock by group and unit
set edges {-1000 -100 -50 -20 0 20 50 100 200 1000000}
set groups {}
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [expr {[$path_end slack] * 1e12}]
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  set from_port [expr {[string first / $start] < 0}]
  set to_port [expr {[string first / $end] < 0}]
  set from_memory [string match *u_sram* $start]
  if {$from_memory} {
    set group "memory read"
  } elseif {$from_port && $to_port} {
    set group "port to port"
  } elseif {$from_port} {
    set group "port to register"
  } elseif {$to_port} {
    set group "register to port"
  } else {
    set group "register to register"
  }
  set unit [lindex [split $end /.] 0]
  if {$to_port} {
    set unit "(ports)"
  } elseif {[string match spare_* $unit]} {
    set unit "(spares)"
  }
  dict lappend groups $group [list $slack $start $end]
  dict lappend units $unit $slack
}

# Count endpoints in slack bins
proc bin_line {slacks edges} {
  set counts {}
  set low -1e9
  foreach high $edges {
    set count 0
    foreach slack $slacks {
      if {$slack >= $low && $slack < $high} {
        incr count
      }
    }
    lappend counts $count
    set low $high
  }
  return $counts
}

# Write the profile
set channel [open $report w]
puts $channel "step $step, slow corner, setup slack of the core clock's endpoints in ps"
puts $channel [format "%-24s %7s %8s  %s" "unit" "ends" "worst" "ends below -100 -50 -20 0 20 50 100 200 and above"]
foreach unit [lsort [dict keys $units]] {
  set slacks [lsort -real [dict get $units $unit]]
  puts $channel [format "%-24s %7d %8.1f  %s" $unit [llength $slacks] [lindex $slacks 0] [bin_line $slacks $edges]]
}
puts $channel ""
foreach group [lsort [dict keys $groups]] {
  set ends [lsort -real -index 0 [dict get $groups $group]]
  set slacks [lmap entry $ends {lindex $entry 0}]
  puts $channel [format "group %s: %d ends, worst %.1f ps, bins %s" $group [llength $ends] [lindex $slacks 0] [bin_line $slacks $edges]]
  foreach entry [lrange $ends 0 9] {
    puts $channel [format "  %8.1f  %s -> %s" {*}$entry]
  }
}

# Paths that start at a memory's read, worst endpoint first
set macros [get_cells -quiet *u_sram.u_macro]
set reads [find_timing_paths -from $macros -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set ends [lsort -real -index 0 [lmap path_end $reads {list [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end startpoint]] \
  [get_full_name [$path_end pin]]}]]
set slacks [lmap entry $ends {lindex $entry 0}]
puts $channel [format "group memory read (from %d macros): %d ends, worst %.1f ps, bins %s" [llength $macros] [llength $ends] \
  [lindex $slacks 0] [bin_line $slacks $edges]]
foreach entry [lrange $ends 0 9] {
  puts $channel [format "  %8.1f  %s -> %s" {*}$entry]
}
close $channel
puts [exec cat $report]
