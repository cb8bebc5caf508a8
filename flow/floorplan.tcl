# Core outline from the synthesized area

source [file join [file dirname [info script]] scan_rules.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Measure cells and macros, each plain flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL" && ![is_sync_first_stage $inst]} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
puts [format "outline: cells %.1f um2 after scan, macros %.1f um2" $cell_area $macro_area]

# Size the core for the starting utilization, unless the outline is frozen
# Steps of 2.16 um in height and 0.432 um in width keep every edge on rows, sites and tracks, so macros flush with it stay on the grid.
set height_step 2.16
set width_step 0.432
set margin $::env(CORE_MARGIN)
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
  set width [expr {$core_x2 - $core_x1}]
  set height [expr {$core_y2 - $core_y1}]
  puts "outline: frozen at $::env(DIE_AREA)"
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(OUTLINE_UTILIZATION)}]
  set height [expr {$height_step * round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $height_step)}]
  set width [expr {$width_step * ceil($core_area / $height / $width_step)}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
}

# Hold the outline to its limits
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts [format "outline: core %.3f by %.3f um, utilization %.2f%%, aspect %.3f" $width $height [expr {100 * $utilization}] $aspect]
if {$aspect > 1.3} {
  error "outline aspect [format %.3f $aspect] is over 1.3"
}
