# Timing and area after a stage with clock trees

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(TIMING_STEP)
set report $::env(REPORTS_DIR)/${step}_timing.rpt

# Load the stage at both corners with its own constraints and propagated clocks
load_design $step.odb $step.sdc
set_propagated_clock [all_clocks]

# Take the best parasitics that the stage has
set spef $::env(RESULTS_DIR)/$step.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# Measure cells against the core, leaving out fillers and taps
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]

# Write the summary by corner and the worst paths
set channel [open $report w]
puts $channel "step $step, $parasitics parasitics, propagated clocks"
puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] \
  [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}]]
puts $channel [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.2f%%" $cells $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    set worst [tcl::mathfunc::min {*}[lmap path_end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] {
      $path_end slack
    }]]
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr {$total + [$path_end slack]}]
      incr failing
    }
    puts $channel [format "%-5s %-5s worst slack %7.1f ps, total negative slack %9.1f ps, %d failing endpoints" $corner $name \
      [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing]
  }
}
puts $channel "\nworst setup paths, one an endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $channel [format "%8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
}
puts $channel "\nworst hold paths, one an endpoint"
foreach path_end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $channel [format "%8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
}
close $channel
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} >> $report
puts [exec head -8 $report]
