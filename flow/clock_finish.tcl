# Memory clocks, constraints after the tree, and repair

source [file join [file dirname [info script]] scan_rules.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
set ::block [ord::get_db_block]
set ::micron [expr {double([$::block getDbUnitsPerMicron])}]
set ::corner slow

# Give a pin's rising core clock arrival at a corner, midway between early and late as sign-off counts it, in ps
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock finish: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Give an instance pin's place in um, and its timing pin
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / $::micron}] [expr {$y / $::micron}]
}

proc timing_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Walk the ungated core clock from its port through buffers, keeping the nets of true polarity.
# The port's own net and the memories' own nets are left out.
proc tree_nets {} {
  set found {}
  set queue [list [list [[$::block findBTerm clk] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted && [llength [$net getBTerms]] == 0} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] findMTerm GCLK] ne "NULL" || [input_behind $iterm] eq "" ||
          [string match memory_clock_buffer_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set flips [string match INV* [[$inst getMaster] getName]]
        lappend queue [list [$output getNet] [expr {$inverted ^ $flips}]]
      }
    }
  }
  return $found
}

# Feed a group's clock buffer from a tree net, and give the group's latest memory clock arrival then
proc try_feed {buffer net pins} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  estimate_parasitics -placement
  tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin }]
}

# Rank the tree nets that pass within a reach of a buffer by the arrival at their pin nearest to it
proc rank_nets {nets buffer reach} {
  lassign [pin_place [$buffer findITerm A]] buffer_x buffer_y
  set ranked {}
  foreach net $nets {
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} {
        continue
      }
      lassign [pin_place $iterm] x y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
        set nearest [list $iterm $distance]
      }
    }
    if {$nearest ne ""} {
      lappend ranked [list $net [clock_arrival [timing_pin [lindex $nearest 0]]]]
    }
  }
  return $ranked
}

# Feed each group's buffer from the tree net that brings its memories closest to the target.
# Nets near the buffer are tried in turn, nearest the target first, learning the buffer's delay from each try.
# Where none comes close, the reach doubles, since a far trunk net still beats a late leaf.
# Where the nearest stay early, smaller buffers on the earliest of them add the delay that one tree level lacks.
proc feed_groups {groups target} {
  set nets [tree_nets]
  set sizes [lmap name $::env(MEMORY_CLOCK_BUFFERS) { [ord::get_db] findMaster $name }]
  foreach group $groups {
    lassign $group buffer pins
    set output [get_nets [[[$buffer findITerm Y] getNet] getName]]
    unset_dont_touch [get_cells [$buffer getName]]
    unset_dont_touch $output

    # Start from the net and size that the buffer has, so that a search that finds nothing better keeps them
    set measured_by_net [dict create]
    set best ""
    set present [[$buffer findITerm A] getNet]
    if {$present ne "NULL"} {
      set measured [try_feed $buffer $present $pins]
      puts [format "clock finish: %s stays on %s at %.1f ps against a target of %.1f ps" [$buffer getName] [$present getName] \
        $measured $target]
      dict set measured_by_net $present $measured
      set best [list $present [expr {abs($measured - $target)}] [$buffer getMaster]]
    }
    $buffer swapMaster [lindex $sizes 0]
    set delay $::env(MEMORY_CLOCK_BUFFER_DELAY)

    # Search only where the present feed misses the target
    if {$best eq "" || [lindex $best 1] > $::env(MEMORY_CLOCK_TOLERANCE)} {
      for {set reach $::env(MEMORY_CLOCK_REACH)} {$reach <= 4 * $::env(MEMORY_CLOCK_REACH)} {set reach [expr {2 * $reach}]} {
        set ranked [rank_nets $nets $buffer $reach]
        for {set try 0} {$try < $::env(MEMORY_CLOCK_TRIES)} {incr try} {
          set order {}
          foreach candidate $ranked {
            lassign $candidate net arrival
            if {![dict exists $measured_by_net $net]} {
              lappend order [list $net [expr {abs($arrival + $delay - $target)}] $arrival]
            }
          }
          if {![llength $order]} {
            break
          }
          lassign [lindex [lsort -real -index 1 $order] 0] net predicted arrival
          set measured [try_feed $buffer $net $pins]
          puts [format "clock finish: %s on %s gives %.1f ps" [$buffer getName] [$net getName] $measured]
          dict set measured_by_net $net $measured
          set delay [expr {$measured - $arrival}]
          set miss [expr {abs($measured - $target)}]
          if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $net $miss [lindex $sizes 0]]
          }
          if {$miss <= $::env(MEMORY_CLOCK_TOLERANCE)} {
            break
          }
        }
        if {[lindex $best 1] <= $::env(MEMORY_CLOCK_TOLERANCE)} {
          break
        }
      }
    }
    if {$best eq ""} {
      error "clock finish: no ungated clock net near [$buffer getName]"
    }
    if {[lindex $best 1] > $::env(MEMORY_CLOCK_TOLERANCE)} {
      set early {}
      dict for {net measured} $measured_by_net {
        if {$measured < $target} {
          lappend early [list $net $measured]
        }
      }
      foreach entry [lrange [lsort -real -decreasing -index 1 $early] 0 2] {
        set net [lindex $entry 0]
        foreach size [lrange $sizes 1 end] {
          $buffer swapMaster $size
          set measured [try_feed $buffer $net $pins]
          puts [format "clock finish: %s as %s on %s gives %.1f ps" [$buffer getName] [$size getName] [$net getName] $measured]
          set miss [expr {abs($measured - $target)}]
          if {$miss < [lindex $best 1]} {
            set best [list $net $miss $size]
          }
        }
      }
    }
    lassign $best net miss size
    $buffer swapMaster $size
    set measured [try_feed $buffer $net $pins]
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch $output
    puts [format "clock finish: %s as %s fed from %s after %d nets, memories at %.1f ps" [$buffer getName] \
      [$size getName] [$net getName] [dict size $measured_by_net] $measured]
  }
}

# Report each memory's lead over the flops' mean
proc report_lead {groups} {
  set mean [mean_clock_arrival clk $::corner]
  foreach group $groups {
    foreach pin [lindex $group 1] {
      set arrival [clock_arrival $pin]
      puts [format "clock finish: %s at %.1f ps, %.1f ps ahead of the flops' mean of %.1f ps" [get_full_name $pin] $arrival \
        [expr {$mean - $arrival}] $mean]
    }
  }
  return $mean
}

# Read the constraints again, so that port budgets count from the built tree, at one corner where the settings name it
if {[info exists ::env(PORT_REFERENCE_CORNER)]} {
  source [file join [file dirname [info script]] port_reference.tcl]
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# Free the shift enable in the flow alone, so that the shift paths through the scan inputs get hold repair.
# Cut its own paths here, because the flow times the 941 ps clock only. The mode shift times them at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Group the memories whose clock pins face one channel, within a reach of each other
set groups {}
foreach entry $::memory_clock_pins {
  set iterm [lindex $entry 0]
  lassign [pin_place $iterm] x y
  set joined 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] members group_x group_y
    if {abs($x - $group_x) + abs($y - $group_y) <= $::env(MEMORY_CLOCK_GROUP_REACH)} {
      lappend members $iterm
      lset groups $i [list $members $group_x $group_y]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list [list $iterm] $x $y]
  }
}

# Give each group a clock buffer of its own at the centre of its memories' clock pins
set buffer_master [[ord::get_db] findMaster [lindex $::env(MEMORY_CLOCK_BUFFERS) 0]]
set buffered {}
set index 0
foreach group $groups {
  set members [lindex $group 0]
  set places [lmap iterm $members { pin_place $iterm }]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  set buffer [odb::dbInst_create $::block $buffer_master memory_clock_buffer_$index]
  $buffer setLocation [expr {round(($x - [$buffer_master getWidth] / $::micron / 2) * $::micron)}] [expr {round($y * $::micron)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block memory_clock_$index]
  [$buffer findITerm Y] connect $output
  foreach iterm $members {
    $iterm connect $output
  }
  lappend buffered [list $buffer [lmap iterm $members { timing_pin $iterm }]]
  puts "clock finish: [$buffer getName] drives [join [lmap iterm $members { [$iterm getInst] getName }] {, }]"
  incr index
}
global_connect
detailed_placement

# Aim the memories ahead of the flops' mean arrival at the slow corner, keeping their buffers from repair
set mean [mean_clock_arrival clk $::corner]
feed_groups $buffered [expr {$mean - $::env(MEMORY_CLOCK_LEAD)}]

# Restitch the chains along the built tree, before hold repair pads their steps
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement

# Aim again from the repaired tree's mean, which the resized flops move, and repair what that changed
set mean [report_lead $buffered]
feed_groups $buffered [expr {$mean - $::env(MEMORY_CLOCK_LEAD)}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_lead $buffered
report_worst_slack -max
report_worst_slack -min
