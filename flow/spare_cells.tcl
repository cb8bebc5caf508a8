# Spare cell clusters

# Hooks are sourced inside a procedure, so the shared settings live in a namespace of their own
namespace eval spare_cells {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / $micron}]
  set core_right [expr {[$core xMax] / $micron}]
  set core_bottom [expr {[$core yMin] / $micron}]
  set core_top [expr {[$core yMax] / $micron}]

  set pitch $::env(SPARE_PITCH)
  set reach $::env(SPARE_REACH)
  set keep_off $::env(SPARE_KEEP_OFF)

  # Cells of one cluster, flops first, each kind with its count
  set flavor L
  set flop_master SDFHx1_ASAP7_75t_$flavor
  set mix {}
  foreach {kind count} $::env(SPARE_MIX) {
    lappend mix ${kind}_ASAP7_75t_$flavor $count
  }
  foreach {master_name count} [concat [list $flop_master $::env(SPARE_FLOPS)] $mix TIELOx1_ASAP7_75t_$flavor 1 TIEHIx1_ASAP7_75t_$flavor 1] {
    if {[$db findMaster $master_name] eq "NULL"} {
      error "spare cells: no master $master_name in the libraries"
    }
  }

  # Collect the memories, and the wider zones kept clear of clusters. Rows stop at the memories' halos.
  set macros {}
  set zones {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $micron}]
    set y0 [expr {[$box yMin] / $micron}]
    set x1 [expr {[$box xMax] / $micron}]
    set y1 [expr {[$box yMax] / $micron}]
    lappend macros [list $x0 $y0 $x1 $y1]
    lappend zones [list [expr {$x0 - $keep_off}] [expr {$y0 - $keep_off}] [expr {$x1 + $keep_off}] [expr {$y1 + $keep_off}]]
  }
  if {[llength $macros] == 0} {
    error "spare cells: no memories found"
  }

  proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
  }

  proc in_any {x y boxes} {
    foreach box $boxes {
      if {[in_box $x $y $box]} {
        return 1
      }
    }
    return 0
  }

  # Give the Manhattan distance from a point to a box, zero inside it
  proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    expr {$dx + $dy}
  }

  # Move a centre out of the zones to the nearest free point inside the core
  set frame 3.0
  proc clear_of_zones {x y} {
    variable zones
    variable core_left
    variable core_right
    variable core_bottom
    variable core_top
    variable frame
    set x [expr {min(max($x, $core_left + $frame), $core_right - $frame)}]
    set y [expr {min(max($y, $core_bottom + $frame), $core_top - $frame)}]
    if {![in_any $x $y $zones]} {
      return [list $x $y]
    }
    set best {}
    foreach zone $zones {
      if {![in_box $x $y $zone]} {
        continue
      }
      lassign $zone x0 y0 x1 y1
      foreach candidate [list [list [expr {$x0 - 0.5}] $y] [list [expr {$x1 + 0.5}] $y] \
          [list $x [expr {$y0 - 0.5}]] [list $x [expr {$y1 + 0.5}]]] {
        lassign $candidate cx cy
        if {$cx < $core_left + $frame || $cx > $core_right - $frame || $cy < $core_bottom + $frame || $cy > $core_top - $frame} {
          continue
        }
        if {[in_any $cx $cy $zones]} {
          continue
        }
        set moved [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $moved < [lindex $best 0]} {
          set best [list $moved $cx $cy]
        }
      }
    }
    if {$best eq ""} {
      return ""
    }
    lrange $best 1 2
  }

  # Lay the centres on a staggered grid, each row shifted by half a step.
  # Diamonds of Manhattan radius equal to the row pitch tile the plane on this grid.
  set centres {}
  set row 0
  for {set y [expr {$core_bottom + $pitch / 2}]} {$y < $core_top} {set y [expr {$y + $pitch}]} {
    set shift [expr {($row % 2) * $pitch}]
    for {set x [expr {$core_left + $pitch / 2 + $shift}]} {$x < $core_right + $pitch} {set x [expr {$x + 2 * $pitch}]} {
      set place [clear_of_zones $x $y]
      if {$place eq ""} {
        continue
      }
      lassign $place cx cy

      # Drop a centre that moved onto another one
      set crowded 0
      foreach other $centres {
        if {abs([lindex $other 0] - $cx) + abs([lindex $other 1] - $cy) < $pitch / 2} {
          set crowded 1
        }
      }
      if {!$crowded} {
        lappend centres [list $cx $cy]
      }
    }
    incr row
  }
  puts "spare cells: [llength $centres] cluster centres on a staggered grid of $pitch um"

  # Gather the row segments by height, with the fixed cells that already stand in each
  set row_segments [dict create]
  foreach row_object [$block getRows] {
    dict lappend row_segments [lindex [$row_object getOrigin] 1] $row_object
  }
  set rows {}
  foreach key [lsort -integer [dict keys $row_segments]] {
    lappend rows [list [expr {$key / $micron}] [dict get $row_segments $key]]
  }
  set row_height [expr {[[[lindex $rows 0 1 0] getSite] getHeight] / $micron}]
  set site_width [expr {[[[lindex $rows 0 1 0] getSite] getWidth] / $micron}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}]]
    }
  }

  # Place a cell at the first free sites from a left edge on a row, and give the right edge that it reaches
  proc place_in_row {inst row_entry left} {
    variable taken
    variable micron
    variable site_width
    lassign $row_entry y segments
    set width [expr {[[$inst getMaster] getWidth] / $micron}]
    set key [expr {round($y * $micron)}]
    set blocked [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
    foreach row_object $segments {
      set box [$row_object getBBox]
      set origin_x [expr {[$box xMin] / $micron}]
      set end_x [expr {[$box xMax] / $micron}]
      if {$left < $origin_x - 1e-6 || $left >= $end_x} {
        continue
      }
      set x [expr {$origin_x + $site_width * ceil(($left - $origin_x) / $site_width - 1e-6)}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $blocked {
          lassign $span x0 x1
          if {$x < $x1 - 1e-6 && $x + $width > $x0 + 1e-6} {
            set x [expr {$origin_x + $site_width * ceil(($x1 - $origin_x) / $site_width - 1e-6)}]
            set moved 1
          }
        }
      }
      if {$x + $width > $end_x + 1e-6} {
        break
      }
      $inst setOrient [$row_object getOrient]
      $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $inst setPlacementStatus FIRM
      dict lappend taken $key [list $x [expr {$x + $width}]]
      return [expr {$x + $width}]
    }
    error "spare cells: no room for [$inst getName] in the row at [format %.3f $y] um from [format %.3f $left] um"
  }

  # Connect a cell's inputs to a net, leaving its output open
  proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }

  # Find the standard-cell site farthest from its nearest box, along every other row
  proc farthest_site {boxes} {
    variable rows
    variable row_height
    variable micron
    variable macros
    set worst {0 0 0}
    for {set r 0} {$r < [llength $rows]} {incr r 2} {
      lassign [lindex $rows $r] y segments
      set y [expr {$y + $row_height / 2}]
      foreach row_object $segments {
        set row_box [$row_object getBBox]
        for {set x [expr {[$row_box xMin] / $micron}]} {$x < [$row_box xMax] / $micron} {set x [expr {$x + 0.54}]} {
          if {[in_any $x $y $macros]} {
            continue
          }
          set nearest ""
          foreach box $boxes {
            set distance [box_distance $x $y $box]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          }
          if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $x $y]
          }
        }
      }
    }
    return $worst
  }

  # Give the box that a cluster will about take around its centre
  proc cluster_box {centre} {
    lassign $centre x y
    list [expr {$x - 1.8}] [expr {$y - 0.54}] [expr {$x + 1.8}] [expr {$y + 0.54}]
  }

  # Add a cluster at the worst-served site until every site lies well within reach.
  # Memories cut the grid, so their edges need some clusters of their own.
  set fill_in 0
  while 1 {
    lassign [farthest_site [lmap centre $centres { cluster_box $centre }]] worst x y
    if {$worst <= $reach - $::env(SPARE_REACH_MARGIN)} {
      break
    }
    set place [clear_of_zones $x $y]
    if {$place eq "" || [incr fill_in] > 20} {
      error "spare cells: no place for a cluster to serve the site ([format %.1f $x], [format %.1f $y])"
    }
    lappend centres $place
  }
  puts "spare cells: $fill_in clusters added where the memories cut the grid"

  # Every cluster takes the same flops and logic, unless the settings name units that metal changes favour
  set flop_counts [lrepeat [llength $centres] $::env(SPARE_FLOPS)]
  set mixes [lrepeat [llength $centres] $mix]
  if {[info exists ::env(SPARE_FOCUS_UNITS)] && $::env(SPARE_FOCUS_UNITS) ne ""} {
    source [file join [file dirname [info script]] spare_focus.tcl]
  }

  # Build each cluster in four rows about its centre: two of flops and ties, two of logic
  set clock_net [[$block findBTerm clk] getNet]
  set record {}
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set name [format "spare_%02d" $index]

    # Take the four rows whose middle lies nearest the centre
    set first 0
    set best ""
    for {set r 0} {$r + 3 < [llength $rows]} {incr r} {
      set middle [expr {[lindex $rows $r 0] + 2 * $row_height}]
      if {$best eq "" || abs($middle - $cy) < $best} {
        set best [expr {abs($middle - $cy)}]
        set first $r
      }
    }
    set left [expr {$cx - 1.8}]

    # Make the tie cells and their nets
    set low_net [odb::dbNet_create $block ${name}_lo]
    set high_net [odb::dbNet_create $block ${name}_hi]
    set low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavor] ${name}_tie_lo]
    set high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_$flavor] ${name}_tie_hi]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net

    # Make the flops, data tied high, clocked from the clock port so that the tree reaches them
    set flops {}
    for {set f 0} {$f < [lindex $flop_counts $index]} {incr f} {
      set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${name}_flop_$f]
      [$flop findITerm D] connect $high_net
      [$flop findITerm CLK] connect $clock_net
      lappend flops $flop
    }

    # Make the logic cells with every input tied low
    set logic {}
    foreach {master_name count} [lindex $mixes $index] {
      regexp {^([A-Z0-9]+)x} $master_name -> kind
      for {set c 0} {$c < $count} {incr c} {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_[string tolower $kind]_$c]
        tie_inputs $inst $low_net
        lappend logic $inst
      }
    }

    # Fill the flop rows, then the logic rows, from the same left edge
    set half [expr {[llength $flops] / 2}]
    set lines [list [concat [lrange $flops 0 $half-1] [list $low]] [concat [lrange $flops $half end] [list $high]]]
    set split [expr {([llength $logic] + 1) / 2}]
    lappend lines [lrange $logic 0 $split-1] [lrange $logic $split end]
    set right $left
    foreach line $lines offset {0 1 2 3} {
      set x $left
      foreach inst $line {
        set x [place_in_row $inst [lindex $rows [expr {$first + $offset}]] $x]
      }
      set right [expr {max($right, $x)}]
    }

    # Hold the logic and the ties as they are; the flops stay free for the tree builder
    foreach inst [concat $logic [list $low $high]] {
      $inst setDoNotTouch 1
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1

    set bottom [lindex $rows $first 0]
    set top [expr {[lindex $rows [expr {$first + 3}] 0] + $row_height}]
    lappend record [list $name $left $bottom $right $top [concat $flops $logic [list $low $high]]]
    incr index
  }
  global_connect

  # Measure the farthest standard-cell site from the given boxes
  set worst [farthest_site [lmap entry $record { lrange $entry 1 4 }]]
  lassign $worst worst x y
  puts [format "spare cells: farthest standard-cell site (%.1f, %.1f) lies %.1f um from a cluster, limit %s um" \
    $x $y $worst $reach]
  if {$worst > $reach} {
    error "spare cells: a standard-cell site lies [format %.1f $worst] um from every cluster, over the limit of $reach um"
  }

  # Write the clusters as placed
  set channel [open $::env(RESULTS_DIR)/spare_cells_place.txt w]
  puts $channel "# Generated by flow/spare_cells.tcl: each cluster with its box in um and its cells"
  foreach entry $record {
    lassign $entry name x0 y0 x1 y1 cells
    puts $channel [format "cluster %s %.3f %.3f %.3f %.3f" $name $x0 $y0 $x1 $y1]
    foreach inst $cells {
      puts $channel "  [$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $channel
  set count 0
  foreach entry $record {
    incr count [llength [lindex $entry 5]]
  }
  puts "spare cells: [llength $record] clusters, $count cells"
}
