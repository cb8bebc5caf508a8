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

# Report a swap after which the worst setup fell: the worst path's endpoint, whether a driver of the swapped cell
# lies on that path, and the input capacitance of each input before and after
proc power_recovery_trace {name master option_cell drivers worst} {
  set now [sta::worst_slack_cmd max]
  if {$now >= $worst - 1e-14} {
    return $now
  }
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set on_path {}
  set points [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  foreach driver $drivers {
    set driver_name [get_full_name [lindex $driver 0]]
    if {$driver_name in $points} {
      lappend on_path $driver_name
    }
  }
  set caps {}
  foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set pin_name [get_property $input lib_pin_name]
    set old [get_property [lindex [get_lib_pins */$master/$pin_name] 0] capacitance]
    set new [get_property [lindex [get_lib_pins */$option_cell/$pin_name] 0] capacitance]
    lappend caps "$pin_name [format %.3f $old] to [format %.3f $new] fF"
  }
  puts [format "power recovery trace: %s %s to %s, worst setup %.2f to %.2f ps at %s, drivers on the worst path: %s, inputs: %s" \
    $name $master $option_cell [expr {$worst * 1e12}] [expr {$now * 1e12}] \
    [get_full_name [get_property $path endpoint]] [expr {$on_path eq "" ? "none" : [join $on_path]}] [join $caps ", "]]

  # Show the worst path into that endpoint with the old size and then the new one
  set endpoint [get_property $path endpoint]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  puts "power recovery trace: path with $master"
  report_checks -path_delay max -to $endpoint -fields {slew cap input_pins} -digits 2
  replace_cell [get_cells $name] [lindex [get_lib_cells */$option_cell] 0]
  puts "power recovery trace: path with $option_cell"
  report_checks -path_delay max -to $endpoint -fields {slew cap input_pins} -digits 2
  return $now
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
  set trace [expr {[info exists ::env(RECOVER_POWER_TRACE)] && $::env(RECOVER_POWER_TRACE)}]
  set guard_drivers [expr {[info exists ::env(RECOVER_POWER_DRIVER_SETUP)] && $::env(RECOVER_POWER_DRIVER_SETUP)}]
  set fresh_wires [expr {[info exists ::env(RECOVER_POWER_FRESH_WIRES)] && $::env(RECOVER_POWER_FRESH_WIRES)}]

  # Area of each loaded cell, in square microns
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set area [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      dict set area [$master getName] [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    }
  }

  # Read the wires of the routes that repair has left, so that the new nets of hold repair are priced too
  if {$fresh_wires} {
    estimate_parasitics -global_routing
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

  # Follow the worst setup through the pass where asked, and name each swap after which it falls
  set start_worst [sta::worst_slack_cmd max]
  if {$trace} {
    set worst $start_worst
    puts [format "power recovery trace: worst setup %.2f ps at the start" [expr {$worst * 1e12}]]
  }

  # Try the smallest size first on the cells with the most slack
  set saved 0.0
  set swaps {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name pin master smaller
    set drivers {}
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        set hold [get_property $driver slack_min]
        set setup [get_property $driver slack_max]
        if {$hold ne ""} {
          lappend drivers [list $driver [expr {min($hold, $hold_margin)}] $setup]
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

      # A flop's larger setup time and any input's larger load show only at the drivers of its inputs
      if {$guard_drivers} {
        foreach driver $drivers {
          set before [lindex $driver 2]
          if {[string is double -strict $before] && [get_property [lindex $driver 0] slack_max] < min($before, $margin)} {
            set hold_kept 0
          }
        }
      }
      if {$new_slack ne "" && $new_slack >= $margin && $new_slew <= $slew_bound && $hold_kept} {
        set saved [expr {$saved + [dict get $area $master] - $option_area}]
        lappend swaps [list $name $master]
        if {$trace} {
          set worst [power_recovery_trace $name $master $option_cell $drivers $worst]
        }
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
  # Read the wires again, and undo the swaps on the worst path and its nets while the worst setup is below the start
  if {$fresh_wires} {
    set swapped [dict create {*}[concat {*}$swaps]]
    estimate_parasitics -global_routing
    set undone 0
    while {[sta::worst_slack_cmd max] < $start_worst - 1e-14} {
      set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
      set near {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] {
          set cell_name [get_full_name $cell]
          if {[dict exists $swapped $cell_name] && $cell_name ni $near} {
            lappend near $cell_name
          }
        }
      }
      if {$near eq ""} {
        puts [format "power recovery: worst setup %.1f ps below the start's %.1f ps at %s, on no downsized cell's net" \
          [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$start_worst * 1e12}] [get_full_name [get_property $path endpoint]]]
        break
      }
      foreach cell_name $near {
        set current [get_property [get_cells $cell_name] ref_name]
        set saved [expr {$saved - [dict get $area [dict get $swapped $cell_name]] + [dict get $area $current]}]
        replace_cell [get_cells $cell_name] [lindex [get_lib_cells */[dict get $swapped $cell_name]] 0]
        dict unset swapped $cell_name
        incr undone
      }
      estimate_parasitics -global_routing
    }
    puts "power recovery: $undone swaps undone on the worst paths after the wires were read again"
    set swaps [dict keys $swapped]
  }
  puts "power recovery: [llength $swaps] cells downsized, [format %.1f $saved] um2 saved,\
    worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, [format %.1f [expr {$start_worst * 1e12}]] ps at the start"
}
