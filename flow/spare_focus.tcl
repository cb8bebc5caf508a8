# Spare capacity near favoured units

# Sourced by spare_cells.tcl in its namespace, with the cluster centres laid and every cluster on the same mix.
# The clusters that lie nearest the most registers of the named units take a larger mix, and the clusters that
# serve the fewest cells give up flops and gates until the spares' total area is no larger than the even spread's.
set focus_units $::env(SPARE_FOCUS_UNITS)
set focus_total [llength $centres]

# Give the area of a master in square microns
proc master_area {name} {
  variable db
  variable micron
  set master [$db findMaster $name]
  expr {[$master getWidth] * [$master getHeight] / $micron / $micron}
}

# Count the cells that each centre lies nearest, and the favoured units' registers among them
set served [lrepeat $focus_total 0]
set focus_counts [lrepeat $focus_total 0]
set unit_pattern "^([join $focus_units |])\\."
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / $micron}]
  set y [expr {$y / $micron}]
  set nearest 0
  set best ""
  set c 0
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $c
    }
    incr c
  }
  lset served $nearest [expr {[lindex $served $nearest] + 1}]
  if {[regexp $unit_pattern [$inst getName]]} {
    lset focus_counts $nearest [expr {[lindex $focus_counts $nearest] + 1}]
  }
}

# Give the larger mix to the clusters nearest the most registers of those units
set ranked {}
set by_served {}
for {set c 0} {$c < $focus_total} {incr c} {
  lappend ranked [list $c [lindex $focus_counts $c]]
  lappend by_served [list $c [lindex $served $c]]
}
set ranked [lsort -integer -decreasing -index 1 $ranked]
set focus_mix {}
foreach {kind count} $::env(SPARE_FOCUS_MIX) {
  lappend focus_mix ${kind}_ASAP7_75t_$flavor $count
}
set added_area 0.0
set added_flops 0
set focus_clusters {}
foreach entry [lrange $ranked 0 [expr {$::env(SPARE_FOCUS_CLUSTERS) - 1}]] {
  lassign $entry c registers
  if {$registers == 0} {
    break
  }
  lappend focus_clusters $c
  foreach {master_name count} $focus_mix {
    set added_area [expr {$added_area + $count * [master_area $master_name]}]
  }
  foreach {master_name count} $mix {
    set added_area [expr {$added_area - $count * [master_area $master_name]}]
  }
  set extra_flops [expr {$::env(SPARE_FOCUS_FLOPS) - $::env(SPARE_FLOPS)}]
  set added_area [expr {$added_area + $extra_flops * [master_area $flop_master]}]
  incr added_flops $extra_flops
  lset flop_counts $c $::env(SPARE_FOCUS_FLOPS)
  lset mixes $c $focus_mix
  puts [format "spare cells: cluster at (%.1f, %.1f) lies nearest %d registers of %s and takes the larger mix" \
    {*}[lindex $centres $c] $registers [join $focus_units " and "]]
}

# Take flops, then gates in the given order, from the clusters that serve the fewest cells, one a cluster a round,
# keeping at least one cell of each kind
set donors {}
foreach entry [lsort -integer -index 1 $by_served] {
  if {[lindex $entry 0] ni $focus_clusters} {
    lappend donors [lindex $entry 0]
  }
}
set removed_area 0.0
set removed_flops 0
set removed_cells 0
foreach donor $donors {
  if {$removed_flops >= $added_flops} {
    break
  }
  if {[lindex $flop_counts $donor] > 1} {
    lset flop_counts $donor [expr {[lindex $flop_counts $donor] - 1}]
    incr removed_flops
    set removed_area [expr {$removed_area + [master_area $flop_master]}]
  }
}
set trim_order [lmap kind $::env(SPARE_TRIM_ORDER) { string cat $kind _ASAP7_75t_ $flavor }]
set round 0
set stalled 0
while {$removed_area < $added_area - 1e-9} {
  set kind [lindex $trim_order [expr {$round % [llength $trim_order]}]]
  set progress 0
  foreach donor $donors {
    if {$removed_area >= $added_area - 1e-9} {
      break
    }
    set donor_mix [lindex $mixes $donor]
    set position [lsearch -exact $donor_mix $kind]
    if {$position < 0 || [lindex $donor_mix $position+1] <= 1} {
      continue
    }
    lset donor_mix $position+1 [expr {[lindex $donor_mix $position+1] - 1}]
    lset mixes $donor $donor_mix
    set removed_area [expr {$removed_area + [master_area $kind]}]
    incr removed_cells
    set progress 1
  }
  incr round
  set stalled [expr {$progress ? 0 : $stalled + 1}]
  if {$stalled >= [llength $trim_order]} {
    error "spare cells: the other clusters can't give up [format %.2f $added_area] um2 for the larger mixes"
  }
}
puts [format "spare cells: %d clusters take %.2f um2 more, %d flops and %d gates taken from %d other clusters (%.2f um2)" \
  [llength $focus_clusters] $added_area $removed_flops $removed_cells [llength $donors] $removed_area]
