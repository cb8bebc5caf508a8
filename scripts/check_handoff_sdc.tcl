# Hand-off constraints check

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Refuse constraints that reach outside the hand-off folder
set sdc $::env(CHECK_SDC)
if {![file readable $sdc]} {
  fail "$sdc is missing"
}
set input [open $sdc]
set text [read $input]
close $input
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*(source|package\s+require|load)\s+(.*)$} $line -> command argument]} {
    fail "[file tail $sdc]:$number runs '$command $argument', which a plain timing session may not have"
  }
}

# Load one corner's cells and the block's netlist and parasitics
puts "handoff check: [file tail $sdc] at $::env(CHECK_CORNER)"
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design pbu
read_spef $::env(CHECK_SPEF)

# Read the constraints; any error stops the check
if {[catch {read_sdc $sdc} message]} {
  fail "[file tail $sdc] does not read: $message"
}

# Find every budget reference pin in the netlist
foreach {all pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  if {[llength [get_pins -quiet $pin]] != 1} {
    fail "reference pin $pin is not in the netlist"
  }
  puts "handoff check: reference pin $pin found"
}

# Require every endpoint to be clocked and constrained
with_output_to_variable unchecked {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $unchecked] ne ""} {
  puts $unchecked
  fail "check_setup reports unchecked paths in [file tail $sdc]"
}

# Allow only the asynchronous resets, which set_max_delay bounds, to go without an input delay
with_output_to_variable missing { check_setup -verbose -no_input_delay }
set ports [lsort [lmap line [split [string trim $missing] "\n"] { if {[string match "Warning*" $line]} continue; string trim $line }]]
if {$ports ne [lsort $::env(CHECK_ASYNC_RESETS)]} {
  puts $missing
  fail "inputs without an input delay are {$ports}, not the asynchronous resets {$::env(CHECK_ASYNC_RESETS)}"
}

# Report the worst paths of this mode and corner
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "handoff check: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [file tail $sdc] $::env(CHECK_CORNER) [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# Report the shift enable's own paths where the mode times them
if {![regexp {set_case_analysis [01] \[get_ports scan_en\]} $text]} {
  report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1
  report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1
  foreach side {max min} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side] 0]
    if {$path eq ""} {
      fail "scan_en has no timed path in [file tail $sdc]"
    }
    puts [format "handoff check: scan_en %s slack %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
  foreach clock [all_clocks] {
    foreach side {max min} check {setup hold} {
      set path [lindex [find_timing_paths -from [get_ports scan_en] -to $clock -path_delay $side] 0]
      if {$path eq ""} {
        fail "scan_en has no timed $check path to a register of [get_name $clock] in [file tail $sdc]"
      }
      puts [format "handoff check: scan_en to %s %s slack %.1f ps at %s" [get_name $clock] $check \
        [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
  }
}
puts "handoff check: [file tail $sdc] at $::env(CHECK_CORNER) passed"
