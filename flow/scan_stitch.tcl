# Scan chains by location

source [file join [file dirname [info script]] scan_rules.tcl]

set ::db [ord::get_db]
set ::block [ord::get_db_block]
set block $::block
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Give the centre of a placed instance
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Add a cell at a place, between two nets
proc add_cell {master_name name location input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT { [$inst findITerm [$mterm getName]] connect $input }
      OUTPUT { [$inst findITerm [$mterm getName]] connect $output }
    }
  }
  return $inst
}

# Count the pins and ports that a net drives
proc net_loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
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

# Split cells in two along their longer side until each part has at most the given count
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

# Sort the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor
    set root [clock_root $inst]
    if {$root eq ""} {
      error "scan stitch: no clock port found behind [$inst getName]"
    }
    dict lappend domains $root [list $inst [centre $inst]]
  }
}
if {[lsort [dict keys $domains]] ne {clk pclk}} {
  error "scan stitch: expected scan flops on clk and pclk, found [dict keys $domains]"
}

# Cut the core clock's flops into upright strips of equal count, one chain each
set chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_flops [lsort -integer -index {1 0} [dict get $domains clk]]
set count [llength $core_flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

  # Run up the strip's west half and back down its east half, so that both ends lie by the south pins
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index {1 1} [lrange $strip 0 $half-1]]
  set down [lsort -integer -decreasing -index {1 1} [lrange $strip $half end]]
  lappend orders [list clk [lmap item [concat $up $down] { lindex $item 0 }]]
}

# Drive the chains' ends in the scan flops' own flavor
set buffer_cell BUFx2_ASAP7_75t_$flavor
set inverter_cell INVx2_ASAP7_75t_$flavor

# Chain the APB clock's flops from the south upward, on the last pair of ports
set apb_flops [lsort -integer -index {1 1} [dict get $domains pclk]]
lappend orders [list pclk [lmap item $apb_flops { lindex $item 0 }]]

# Wire each chain from its scan_in port through every flop's scan input to its scan_out port
set record {}
set chain 0
foreach order $orders {
  lassign $order clock flops
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
  }

  # Buffer the scan input at its pin
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set in_box [$in_port getBBox]
  set feed [odb::dbNet_create $block "scan_chain_${chain}_in"]
  add_cell $buffer_cell "scan_in_buffer_$chain" [list [$in_box xMin] [$in_box yMax]] $in_net $feed

  # Thread the flops, each scan input on the last one's output
  foreach flop $flops {
    [$flop findITerm SI] connect $feed
    set feed [output_net [$flop findITerm QN]]
  }

  # Move the scan_out port off its tie, and remove the tie's buffers and tie cell where nothing else reads them
  set net [$out_port getNet]
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $out_port disconnect
  $out_port connect $out_net
  while {$net ne "NULL" && [net_loads $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      break
    }
    set tie [$driver getInst]

    # Stop at any cell with more pins than a buffer and its supplies
    if {[llength [$tie getITerms]] > 4} {
      break
    }
    set behind NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set behind [$iterm getNet]
      }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    set net $behind
  }

  # End the chain on an inverter when its length is odd, so that scan_out repeats scan_in
  set length [llength $flops]
  set inverting [expr {$length % 2}]
  set out_box [$out_port getBBox]
  add_cell [expr {$inverting ? $inverter_cell : $buffer_cell}] "scan_out_driver_$chain" \
    [list [$out_box xMin] [$out_box yMax]] $feed $out_net
  lappend record [list $chain $clock $length $inverting $flops]
  puts "scan stitch: chain $chain on $clock, $length flops"
  incr chain
}

# Take the shift enable pins off the tree that placement built for them
set enable_pins {}
set freed {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set pin [$inst findITerm SE]
    lappend enable_pins [list $pin [centre $inst]]
    lappend freed [$pin getNet]
    $pin disconnect
  }
}

# Remove the buffers and inverters left driving nothing, back to the port
set removed 0
set gone [dict create]
set freed [lsort -unique $freed]
while {[llength $freed]} {
  set freed [lassign $freed net]
  if {$net eq "NULL" || [dict exists $gone $net] || [net_loads $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [string match "*dbBTerm*" $driver] || [input_behind $driver] eq ""} {
    continue
  }
  set idle [$driver getInst]
  lappend freed [[input_behind $driver] getNet]
  odb::dbInst_destroy $idle
  odb::dbNet_destroy $net
  dict set gone $net 1
  incr removed
}
puts "scan stitch: shift enable freed of $removed buffers from placement"

# Buffer the shift enable at its pin
set enable_port [$block findBTerm scan_en]
set enable_box [$enable_port getBBox]
set root [odb::dbNet_create $block scan_enable_root]
add_cell BUFx4_ASAP7_75t_$flavor scan_enable_port_buffer [list [$enable_box xMin] [$enable_box yMax]] [$enable_port getNet] $root

# Hang the enable's own tree below that buffer, clustering pins and then buffers by place
set level 0
set loads $enable_pins
while {[llength $loads] > 1} {
  set drivers {}
  set cell [expr {$level == 0 ? "BUFx4_ASAP7_75t_$flavor" : "BUFx8_ASAP7_75t_$flavor"}]
  foreach group [split_by_place $loads $::env(SCAN_SE_FANOUT)] {
    set xs [lmap item $group { lindex $item 1 0 }]
    set ys [lmap item $group { lindex $item 1 1 }]
    set place [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    set index [llength $drivers]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    set buffer [add_cell $cell "scan_enable_buffer_${level}_$index" $place $root $net]
    lappend drivers [list [$buffer findITerm A] $place]
  }
  puts "scan stitch: shift enable level $level, [llength $drivers] buffers"
  if {[llength $drivers] == 1} {
    break
  }
  foreach driver $drivers {
    [lindex $driver 0] disconnect
  }
  set loads $drivers
  incr level
}

# Join the new cells to the supplies
global_connect

# Write the chains in their placement order, which the clock stage reorders
set channel [open $::env(RESULTS_DIR)/scan_chains_place.txt w]
puts $channel "# Generated by flow/scan_stitch.tcl: each chain line is followed by its flops from scan_in to scan_out"
puts $channel "# Each flop passes on the inverse of its scan input, and a chain of odd length ends on an inverter"
foreach entry $record {
  lassign $entry chain clock length inverting flops
  puts $channel "chain $chain clock $clock length $length end [expr {$inverting ? {inverter} : {buffer}}]"
  foreach flop $flops {
    puts $channel "  [$flop getName]"
  }
}
close $channel
