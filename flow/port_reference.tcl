# Port budgets counted at one corner

# Sign-off times each corner in a session of its own and counts the port budgets from the register nearest the mean
# clock arrival at that corner. The flow loads both corners in one session, where the budget helper takes the register
# nearest the mean at both, whose arrival at the fast corner can lie several ps from that corner's mean. This gives
# the register that sign-off takes at the named corner, from the helper's own arrivals in ps; before the tree it gives
# the clock alone.
proc port_reference {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    return [list -clock $clock]
  }
  if {![dict exists $found $corner]} {
    error "port_reference: no corner $corner among [dict keys $found]"
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
  puts [format "port reference: %s counts from %s, %.2f ps from the mean of %.2f ps at the %s corner" $clock $name \
    $gap $mean $corner]
  return [list -clock $clock -reference_pin $pin]
}

set ::port_reference_corner $::env(PORT_REFERENCE_CORNER)
