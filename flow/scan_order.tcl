# Scan chain order by clock leaf

source [file join [file dirname [info script]] scan_rules.tcl]
set ::block [ord::get_db_block]
set ::micron [expr {double([$::block getDbUnitsPerMicron])}]

# Give a pin's early and late rising clock arrival at the hold corner, in ps
proc hold_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(p?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan order: no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# Give an instance's centre in um
proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# List a clock net and the tree nets above it, root first
proc clock_path {net} {
  if {[info exists ::clock_paths($net)]} {
    return $::clock_paths($net)
  }
  set path [list $net]
  set driver [net_driver $net]
  if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
    set input [input_behind $driver]
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set path [concat [clock_path [$input getNet]] $path]
    }
  }
  set ::clock_paths($net) $path
  return $path
}

# Give the late less early arrival at a tree net's driver, which timing takes back where two paths share it
proc shared_credit {net} {
  if {![info exists ::credits($net)]} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      set ::credits($net) 0.0
    } else {
      lassign [hold_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] early late
      set ::credits($net) [expr {$late - $early}]
    }
  }
  return $::credits($net)
}

# Give the deepest tree net that two clock nets share
proc shared_net {first second} {
  set shared ""
  foreach a [clock_path $first] b [clock_path $second] {
    if {$a ne $b} {
      break
    }
    set shared $a
  }
  return $shared
}

# Read the chains in the order that placement stitched them
proc read_chains {path} {
  set chains {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
      lappend chains [list $index $clock $length {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "scan order: $name of the chain record is not in the layout"
      }
      set last [lindex $chains end]
      lset chains end 3 [concat [lindex $last 3] [list $inst]]
    }
  }
  close $channel
  foreach chain $chains {
    if {[llength [lindex $chain 3]] != [lindex $chain 2]} {
      error "scan order: chain [lindex $chain 0] lists [llength [lindex $chain 3]] flops for length [lindex $chain 2]"
    }
  }
  return $chains
}

# Give the hold in ps that a step from one group to the next lacks beyond the room of a hop.
# The capture side counts at its latest arrival and the launch side at its earliest, less the credit of the tree net
# that both share, since timing takes that credit back as common-path pessimism.
proc hold_need {from to} {
  set skew [expr {[dict get $to late] - [dict get $from early] - [shared_credit [shared_net [dict get $from net] [dict get $to net]]]}]
  expr {max(0.0, $skew - $::env(SCAN_HOLD_ROOM))}
}

# Order one chain's flops: leaf groups by a short, hold-priced path, then each group by nearest neighbour
proc order_chain {flops start end} {
  set groups [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    lassign [hold_arrival [get_pins [$inst getName]/CLK]] early late
    dict lappend groups $net [list $inst [place_of $inst] $early $late]
  }

  # Summarize each group by its centre, earliest early and latest late arrival
  set names [dict keys $groups]
  set count [llength $names]
  set summary {}
  foreach net $names {
    set members [dict get $groups $net]
    set x 0.0
    set y 0.0
    set early {}
    set late {}
    foreach member $members {
      set x [expr {$x + [lindex $member 1 0]}]
      set y [expr {$y + [lindex $member 1 1]}]
      lappend early [lindex $member 2]
      lappend late [lindex $member 3]
    }
    set size [llength $members]
    lappend summary [dict create net $net centre [list [expr {$x / $size}] [expr {$y / $size}]] \
      early [tcl::mathfunc::min {*}$early] late [tcl::mathfunc::max {*}$late]]
  }

  # Price every step: wire in um, and each ps of missing hold at the price of some wire
  for {set i 0} {$i < $count} {incr i} {
    set from [lindex $summary $i]
    set cost(start,$i) [distance $start [dict get $from centre]]
    set cost($i,end) [distance [dict get $from centre] $end]
    for {set j 0} {$j < $count} {incr j} {
      if {$i != $j} {
        set to [lindex $summary $j]
        set cost($i,$j) [expr {[distance [dict get $from centre] [dict get $to centre]] + \
          $::env(SCAN_HOLD_WIRE) * [hold_need $from $to]}]
      }
    }
  }

  # Take the cheapest next group from the scan input on
  set left {}
  for {set i 0} {$i < $count} {incr i} {
    lappend left $i
  }
  set sequence {}
  set here start
  while {[llength $left]} {
    set best [lindex $left 0]
    foreach candidate $left {
      if {$cost($here,$candidate) < $cost($here,$best)} {
        set best $candidate
      }
    }
    lappend sequence $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here $best
  }

  # Move single groups to their cheapest place until no move gains, the scan output's pull included
  set path [concat start $sequence end]
  set moved 1
  while {$moved} {
    set moved 0
    for {set i 1} {$i < [llength $path] - 1} {incr i} {
      set group [lindex $path $i]
      set before [lindex $path $i-1]
      set after [lindex $path $i+1]
      set gain [expr {$cost($before,$group) + $cost($group,$after) - [step_cost $before $after]}]
      set rest [lreplace $path $i $i]
      set best_place -1
      set best_gain 1e-6
      for {set j 0} {$j < [llength $rest] - 1} {incr j} {
        set a [lindex $rest $j]
        set b [lindex $rest $j+1]
        set change [expr {$gain - ($cost($a,$group) + $cost($group,$b) - [step_cost $a $b])}]
        if {$change > $best_gain} {
          set best_gain $change
          set best_place $j
        }
      }
      if {$best_place >= 0} {
        set path [linsert $rest [expr {$best_place + 1}] $group]
        set moved 1
      }
    }
  }

  # Walk each group from the flop nearest the last one
  set order {}
  set point $start
  foreach index [lrange $path 1 end-1] {
    set members [dict get $groups [dict get [lindex $summary $index] net]]
    while {[llength $members]} {
      set nearest 0
      for {set k 1} {$k < [llength $members]} {incr k} {
        if {[distance $point [lindex $members $k 1]] < [distance $point [lindex $members $nearest 1]]} {
          set nearest $k
        }
      }
      lappend order [lindex $members $nearest 0]
      set point [lindex $members $nearest 1]
      set members [lreplace $members $nearest $nearest]
    }
  }
  return [list $order $count]
}

# Give a step's price where either end may be the chain's own start or end
proc step_cost {from to} {
  upvar 1 cost cost
  if {$from eq "start" && $to eq "end"} {
    return 0.0
  }
  return $cost($from,$to)
}

# Give a chain's wire and hold need, flop to flop, as the order stands
proc chain_figures {flops start end} {
  set wire [distance $start [place_of [lindex $flops 0]]]
  set need 0.0
  set short 0
  set last ""
  foreach inst $flops {
    if {$last ne ""} {
      set wire [expr {$wire + [distance [place_of $last] [place_of $inst]]}]
      set from [dict create net [[$last findITerm CLK] getNet] early [lindex [hold_arrival [get_pins [$last getName]/CLK]] 0]]
      set to [dict create net [[$inst findITerm CLK] getNet] late [lindex [hold_arrival [get_pins [$inst getName]/CLK]] 1]]
      set lack [hold_need $from $to]
      set need [expr {$need + $lack}]
      incr short [expr {$lack > 0}]
    }
    set last $inst
  }
  set wire [expr {$wire + [distance [place_of $last] $end]}]
  list $wire $need $short
}

# Remove buffers and inverters left driving nothing, and their nets
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [catch {$net getName}] || [net_loads $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver] || [input_behind $driver] eq "" ||
        [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    lappend nets [[input_behind $driver] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Count the pins and ports that a net drives
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Give a net on an output pin, making one if it has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Reorder every core clock chain within its own flops, so that lengths and strips stay as stitched
set chains [read_chains $::env(RESULTS_DIR)/scan_chains_place.txt]
set record {}
set freed {}
set totals {0.0 0.0 0 0.0 0.0 0}
foreach chain $chains {
  lassign $chain index clock length flops
  set in_buffer [$::block findInst scan_in_buffer_$index]
  set out_driver [$::block findInst scan_out_driver_$index]
  if {$in_buffer eq "NULL" || $out_driver eq "NULL"} {
    error "scan order: chain $index has lost its end cells"
  }
  if {$clock ne "clk"} {
    lappend record [list $index $clock $length $flops]
    continue
  }
  set start [place_of $in_buffer]
  set end [place_of $out_driver]
  set before [chain_figures $flops $start $end]
  lassign [order_chain $flops $start $end] order groups
  set after [chain_figures $order $start $end]
  puts [format "scan order: chain %d, %d flops in %d leaf groups, wire %.0f to %.0f um, hold need %.0f to %.0f ps on %d to %d hops" \
    $index $length $groups [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] \
    [lindex $after 2]]
  for {set k 0} {$k < 3} {incr k} {
    lset totals $k [expr {[lindex $totals $k] + [lindex $before $k]}]
    lset totals [expr {$k + 3}] [expr {[lindex $totals $k+3] + [lindex $after $k]}]
  }

  # Take the chain apart, then thread it again in the new order
  foreach inst $flops {
    set pin [$inst findITerm SI]
    lappend freed [$pin getNet]
    $pin disconnect
  }
  set end_pin [$out_driver findITerm A]
  lappend freed [$end_pin getNet]
  $end_pin disconnect
  set feed [[$in_buffer findITerm Y] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $feed
    set feed [output_net [$inst findITerm QN]]
  }
  $end_pin connect $feed
  lappend record [list $index $clock $length $order]
}
puts "scan order: [remove_idle_buffers [lsort -unique $freed]] buffers left idle by the old order removed"
puts [format "scan order: all core chains, wire %.0f to %.0f um, hold need %.0f to %.0f ps on %d to %d hops" \
  [lindex $totals 0] [lindex $totals 3] [lindex $totals 1] [lindex $totals 4] [lindex $totals 2] [lindex $totals 5]]
global_connect

# Write the chains for the shift test
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel "# Generated by flow/scan_order.tcl: each chain line is followed by its flops from scan_in to scan_out"
puts $channel "# Each flop passes on the inverse of its scan input, and a chain of odd length ends on an inverter"
foreach entry $record {
  lassign $entry index clock length flops
  puts $channel "chain $index clock $clock length $length end [expr {$length % 2 ? {inverter} : {buffer}}]"
  foreach inst $flops {
    puts $channel "  [$inst getName]"
  }
}
close $channel
