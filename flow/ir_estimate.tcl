# Static drop estimate from the feed points

source $::env(SCRIPTS_DIR)/load.tcl

# Load the placed design at the slow corner
set ::env(CORNERS) slow
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Give M8 and M9 the resistance that the platform leaves at zero, near the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Turn the feed points into one source file a rail, each source as wide as an M9 strap
set channel [open $::env(RESULTS_DIR)/feed_points.toml]
set points [read $channel]
close $channel
set supply [dict create {*}$::env(PWR_NETS_VOLTAGES) {*}$::env(GND_NETS_VOLTAGES)]
dict for {net_name volts} $supply {
  if {![regexp "sources\\.$net_name = \\\[(.*)\\\]" $points -> list]} {
    error "ir estimate: no feed points for $net_name"
  }
  set channel [open $::env(OBJECTS_DIR)/$net_name.sources w]
  foreach {whole x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $list] {
    puts $channel "$x, $y, 1.8, $volts"
  }
  close $channel
}

# Solve each rail at default activity, since no workload has run yet
report_power
dict for {net_name volts} $supply {
  analyze_power_grid -net $net_name -corner slow -vsrc $::env(OBJECTS_DIR)/$net_name.sources
}
