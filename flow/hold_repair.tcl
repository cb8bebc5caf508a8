# Hold repair with delay cells

# Keep the flow's own repair under a name of its own, once a session
if {[info commands repair_timing_stock] eq ""} {
  rename repair_timing_helper repair_timing_stock
}

# Repair setup under the flow's bar list, then hold with the delay cells free, and bar them again.
# The platform bars every cell named xp by pattern, and that leaves hold repair only the plain buffers.
proc repair_timing_helper {args} {
  repair_timing_stock -setup {*}$args
  unset_dont_use $::env(HOLD_REPAIR_CELLS)
  repair_timing_stock -hold {*}$args
  set_dont_use $::env(HOLD_REPAIR_CELLS)
}


# Downsizing in place of the stock power recovery
source [file join [file dirname [info script]] power_recovery.tcl]
