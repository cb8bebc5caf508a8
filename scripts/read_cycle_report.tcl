# Tracker read cycle, path by path

source $::env(SCRIPTS_DIR)/load.tcl
set report $::env(REPORTS_DIR)/6_final_read_cycle.rpt

# Load the slow corner with the extracted wires
set ::env(CORNERS) slow
load_design 6_final.odb 6_final.sdc
read_spef $::env(READ_CYCLE_SPEF)

# Report the worst path out of each tracker bank
set channel [open $report w]
puts $channel "tracker read cycle, slow corner, extracted wires from $::env(READ_CYCLE_SPEF)"
puts $channel [format "%-6s %10s  %-40s %s" bank "slack ps" "start" "end"]
set found 0
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
  lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
  if {![string match "u_tracker*" $macro]} continue
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $channel "$macro: no timed path through its read data"
    error "read cycle: $macro has no timed path through its read data"
  }
  set path [lindex $paths 0]
  puts $channel [format "%-6s %10.1f  %-40s %s" [regsub {.*u_bank_([0-9]+).*} $macro {\1}] \
    [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  incr found
}
if {$found != 8} {
  error "read cycle: found $found tracker banks, not 8"
}

# Show the worst one in full
puts $channel ""
set all [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] -filter "direction == output"]
close $channel
report_checks -path_delay max -through $all -format full_clock_expanded -fields {fanout capacitance slew} >> $report
puts [exec head -12 $report]
