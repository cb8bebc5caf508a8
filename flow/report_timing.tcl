# Timing and area after a placement step

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(TIMING_STEP)
set report $::env(REPORTS_DIR)/${step}_timing.rpt

# Load the slow corner alone
set ::env(CORNERS) slow
load_design $step.odb 2_floorplan.sdc
estimate_parasitics -placement

# Measure cells against the core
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
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]

# Write the summary and the worst paths
set channel [open $report w]
puts $channel "step $step, slow corner, placement parasitics"
puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] \
  [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}]]
puts $channel [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.2f%%" $cells $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "worst setup slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $channel "\nworst paths, one an endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $channel [format "%8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
}
close $channel
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} >> $report
puts [exec head -5 $report]
