# Pins by edge and data flow

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr {[$die xMax] / double($micron)}]
set ::die_height [expr {[$die yMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Give the bits of a bus, highest first, or the one scalar port
proc bus {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base} {
      lappend found [list $index $name]
    }
  }
  if {![llength $found]} {
    error "pins: no port $base"
  }
  lmap pair [lsort -integer -decreasing -index 0 $found] { lindex $pair 1 }
}

# Lay ports along an edge at a fixed step, turning through the layers given
proc place_edge_pins {ports edge start step layers} {
  set position $start
  set turn 0
  foreach port $ports {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr turn
  }
}

# Find the top of the tracker clusters, two memories and their halos high
set macro_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight] / double($micron))}]
  }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set cluster_top [expr {$core_bottom + 2 * $macro_height + 4 * $halo_y}]
set lane_split [expr {($cluster_top + $core_top) / 2}]

# Collect the lane pins, north to south
set request_in [concat [bus req_in_valid] [bus req_in_hdr] [bus req_in_sb] [bus req_in_ready]]
set completion_in [concat [bus cpl_in_valid] [bus cpl_in_hdr] [bus cpl_in_sb] [bus cpl_in_ready]]
set request_out [concat [bus req_out_valid] [bus req_out_hdr] [bus req_out_sb] [bus req_out_ready]]
set completion_out [concat [bus cpl_out_valid] [bus cpl_out_hdr] [bus cpl_out_sb] [bus cpl_out_ready]]

# Centre the request lane in the north half and the completion lane above the clusters
set lane_step 0.192
set request_top [expr {($lane_split + $core_top) / 2 + [llength $request_in] * $lane_step / 2}]
set completion_top [expr {($cluster_top + $lane_split) / 2 + [llength $completion_in] * $lane_step / 2}]
if {$completion_top - [llength $completion_in] * $lane_step < $cluster_top} {
  error "pins: the completion lane does not fit above the tracker clusters"
}

# Place ingress on the west edge
place_edge_pins $request_in west $request_top -$lane_step M6
place_edge_pins $completion_in west $completion_top -$lane_step M6

# Place egress on the east edge
place_edge_pins $request_out east $request_top -$lane_step M6
place_edge_pins $completion_out east $completion_top -$lane_step M6

# Collect the south pins, west to east, from the sequencer's ports to the APB
set status [concat [bus port_present] [bus port_link_up] [bus port_posted_empty] [bus port_quiesce]]
set clocks [concat [bus rst_n] [bus clk] [bus pclk] [bus presetn]]
set apb [concat [bus paddr] [bus psel] [bus penable] [bus pwrite] [bus pwdata] [bus prdata] [bus pready] [bus pslverr]]

# Keep the highest scan pair, which serves the APB clock's chain, beside the APB
set test [concat [bus scan_en] [bus scan_mode] [lindex [bus scan_in] 0] [lindex [bus scan_out] 0]]
set south [concat $status $clocks $apb $test]

# Centre them in the band between the clusters, on two layers
set south_step 0.192
place_edge_pins $south south [expr {($::die_width - [llength $south] * $south_step) / 2}] $south_step {M5 M7}

# Spread the core clock's scan pairs along the south edge, so that each chain starts and ends below its own strip
set scan_in [lreverse [bus scan_in]]
set scan_out [lreverse [bus scan_out]]
set chains [expr {[llength $scan_in] - 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$::die_width * ($chain + 0.5) / $chains}]
  place_edge_pins [list [lindex $scan_in $chain] [lindex $scan_out $chain]] south $centre 0.384 {M5 M7}
}
