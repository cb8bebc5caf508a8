# Power recovery by downsizing

# Size families by function and threshold flavor, from the names of the loaded cells, without the barred ones
proc power_recovery_families {} {
  set families [dict create]
  foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    if {![regexp {^(.*?)(x\d+p\d+|xp\d+|x\d+)f?(_ASAP7_75t_[A-Z]+)$} $name -> function size flavor]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict lappend families "$function$flavor" $name
    }
  }
  return $families
}

# Downsize cells whose every path keeps the margin, the cells with most slack first, one at a time with the timing
# read again. Clock, port, hold, scan-enable and spare cells keep their size, and so do cells that only untimed
# paths pass. A swap stands only while the cell's output keeps the setup margin and the slew bound, and while the
# drivers of its inputs keep the hold margin, since a lighter load speeds their other branches. The whole pass is
# undone if any slew, capacitance or fanout limit is broken at the end.
proc recover_power_helper {} {
  if {$::env(RECOVER_POWER) == 0} {
    return
  }
  set margin $::env(RECOVER_POWER_MARGIN)
  set slew_bound $::env(RECOVER_POWER_SLEW)
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set block [ord::get_db_block]
  set families [power_recovery_families]

  # Area of each loaded cell, in square microns
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set area [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      dict set area [$master getName] [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    }
  }

  # Candidates and the smaller sizes each could take
  set slew_before [sta::max_slew_violation_count]
  set cap_before [sta::max_capacitance_violation_count]
  set fanout_before [sta::max_fanout_violation_count]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {^(clk|clkbuf|clkload|hold|input|output|scan_enable|memory_clock|spare_)} $name]} {
      continue
    }
    if {![regexp {^(.*?)(x\d+p\d+|xp\d+|x\d+)f?(_ASAP7_75t_[A-Z]+)$} $master -> function size flavor]} {
      continue
    }
    if {![dict exists $families "$function$flavor"]} {
      continue
    }
    set outputs [lsearch -all -inline -not [get_pins -of_objects [get_cells $name] -filter "direction == output"] {}]
    if {[llength $outputs] != 1 || [get_property [lindex $outputs 0] is_clock]} {
      continue
    }
    set smaller {}
    foreach other [dict get $families "$function$flavor"] {
      if {[dict get $area $other] < [dict get $area $master] && [sta::equiv_cells [lindex [get_lib_cells */$other] 0] \
          [lindex [get_lib_cells */$master] 0]]} {
        lappend smaller [list [dict get $area $other] $other]
      }
    }
    if {$smaller eq ""} {
      continue
    }
    set slack [get_property [lindex $outputs 0] slack_max]
    if {![string is double -strict $slack] || $slack < $margin || $slack > 1e6} {
      continue
    }
    lappend candidates [list $slack $name [lindex $outputs 0] $master [lsort -real -index 0 $smaller]]
  }
  puts "power recovery: [llength $candidates] cells could take a smaller size, margin $margin ps"

  # Try the smallest size first on the cells with the most slack
  set saved 0.0
  set swaps {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name pin master smaller
    set drivers {}
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        set hold [get_property $driver slack_min]
        if {$hold ne ""} {
          lappend drivers [list $driver [expr {min($hold, $hold_margin)}]]
        }
      }
    }
    foreach option $smaller {
      lassign $option option_area option_cell
      replace_cell [get_cells $name] [lindex [get_lib_cells */$option_cell] 0]
      set new_slack [get_property $pin slack_max]
      set new_slew [get_property $pin slew_max]
      set hold_kept 1
      foreach driver $drivers {
        if {[get_property [lindex $driver 0] slack_min] < [lindex $driver 1]} {
          set hold_kept 0
        }
      }
      if {$new_slack ne "" && $new_slack >= $margin && $new_slew <= $slew_bound && $hold_kept} {
        set saved [expr {$saved + [dict get $area $master] - $option_area}]
        lappend swaps [list $name $master]
        break
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
  }

  # Undo the whole pass if it broke a limit that repair had met
  set slew_after [sta::max_slew_violation_count]
  set cap_after [sta::max_capacitance_violation_count]
  set fanout_after [sta::max_fanout_violation_count]
  if {$slew_after > $slew_before || $cap_after > $cap_before || $fanout_after > $fanout_before} {
    puts "power recovery: limits broken (slew $slew_before to $slew_after, capacitance $cap_before to $cap_after,\
      fanout $fanout_before to $fanout_after), every swap undone"
    foreach swap [lreverse $swaps] {
      lassign $swap name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    return
  }
  puts "power recovery: [llength $swaps] cells downsized, [format %.1f $saved] um2 saved,\
    worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
