# Memory arrangement from the data flow

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set centre [expr {($::core_left + $core_right) / 2}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Round a left edge down onto the placement sites
proc on_sites {x} {
  expr {$::core_left + 0.054 * floor(($x - $::core_left) / 0.054 + 1e-6)}
}

# Find the memories by master, and group them into families by their names without digits
set families [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set width [expr {[$master getWidth] / double($micron)}]
    set height [expr {[$master getHeight] / double($micron)}]
    dict lappend families [regsub -all {[0-9]+} [$inst getName] "#"] [$inst getName]
  }
}

# Take the family of eight as the tracker banks and the pair as the shadow banks
set tracker {}
set shadow {}
dict for {family names} $families {
  switch [llength $names] {
    8 { set tracker [lsort -dictionary $names] }
    2 { set shadow [lsort -dictionary $names] }
  }
}
if {[llength $tracker] != 8 || [llength $shadow] != 2} {
  error "macros: expected eight tracker banks and two shadow banks, found [dict values $families]"
}
puts "macros: tracker banks [join $tracker {, }]"
puts "macros: shadow banks [join $shadow {, }]"

# Stack two rows a cluster, their gap a whole number of 2.16 um steps so that both rows sit on tracks
set gap [expr {2.16 * ceil(2 * $halo_y / 2.16)}]
set lower [expr {$core_bottom}]
set upper [expr {$core_bottom + $height + $gap}]

# Mirror the left column of each cluster, so that both columns face the channel with their pins
set channel $::env(CHANNEL_WIDTH)
set span [expr {2 * $width + 2 * $halo_x + $channel}]
foreach {cluster left} [list 0 $::core_left 1 [on_sites [expr {$core_right - $span}]]] {
  set right [on_sites [expr {$left + $width + 2 * $halo_x + $channel}]]
  set banks [lrange $tracker [expr {4 * $cluster}] [expr {4 * $cluster + 3}]]
  place_macro -macro_name [lindex $banks 0] -location [list $left $upper] -orientation MY
  place_macro -macro_name [lindex $banks 1] -location [list $right $upper] -orientation R0
  place_macro -macro_name [lindex $banks 2] -location [list $left $lower] -orientation MY
  place_macro -macro_name [lindex $banks 3] -location [list $right $lower] -orientation R0
}

# Put the shadow pair on the north edge, facing its own channel
set shadow_channel $::env(SHADOW_CHANNEL_WIDTH)
set shadow_bottom [expr {$core_top - $height}]
set shadow_left [on_sites [expr {$centre - $shadow_channel / 2 - $halo_x - $width}]]
set shadow_right [on_sites [expr {$centre + $shadow_channel / 2 + $halo_x}]]
place_macro -macro_name [lindex $shadow 0] -location [list $shadow_left $shadow_bottom] -orientation MY
place_macro -macro_name [lindex $shadow 1] -location [list $shadow_right $shadow_bottom] -orientation R0

# Fix the macros where they stand
foreach name [concat $tracker $shadow] {
  [$block findInst $name] setPlacementStatus FIRM
}
