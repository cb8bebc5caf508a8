# Hold buffers of the final layout by load

set block_stage $::env(HOLD_STAGE)
read_db $::env(RESULTS_DIR)/$block_stage.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set report $::env(REPORTS_DIR)/${block_stage}_hold_buffers.rpt

# Name a hold buffer's load by its first input pin
proc load_class {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match hold* [$load getName]]} {
      return "another hold buffer"
    }
    if {$pin eq "SI"} {
      return "a scan input SI"
    }
    if {$pin eq "D"} {
      return "a data input D"
    }
    if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
      return "a buffer or delay cell"
    }
    if {[[$load getMaster] getType] eq "BLOCK"} {
      return "a memory pin"
    }
    return "another cell"
  }
  return "nothing"
}

# Count the repair's hold buffers by load and by cell
set count 0
set area 0.0
set cell_area 0.0
array set by_load {}
array set by_cell {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $size}]
  }
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr count
  set area [expr {$area + $size}]
  incr by_cell([$master getName])
  incr by_load([load_class [[$inst findITerm Y] getNet]])
}
if {$count == 0} {
  error "hold buffers: none found in $block_stage, so the report would say nothing"
}

# Write the report
set channel [open $report w]
puts $channel [format "hold buffers in %s: %d, %.1f um2, %.1f%% of the standard-cell area" $block_stage $count $area \
  [expr {100 * $area / $cell_area}]]
foreach load [lsort [array names by_load]] {
  puts $channel [format "  load %-22s %6d" $load $by_load($load)]
}
foreach cell [lsort [array names by_cell]] {
  puts $channel [format "  cell %-22s %6d" $cell $by_cell($cell)]
}
close $channel
puts "hold buffers: written to $report"
