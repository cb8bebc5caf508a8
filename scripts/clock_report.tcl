# Clock skew and insertion at the port registers

source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(CLOCK_STAGE)
set report $::env(REPORTS_DIR)/${stage}_clocks.rpt
set lead_window $::env(MEMORY_CLOCK_WINDOW)
set port_window $::env(PORT_CLOCK_WINDOW)

# Load the stage at both corners, timed as sign-off times a built tree
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set corners {slow fast}
set faults {}
set insertion {}
set extremes {}

# Give a pin's rising arrival of a clock at a corner, midway between early and late, in ps
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Find the memories by master
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend memories [$inst getName]
  }
}

# Tell a tree sink from a memory or a clock gate
proc is_sink {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $::memories} {
    return 0
  }
  expr {![llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]}
}

# Collect the registers on port paths, leaving out the test ports, which shift at 10 ns
set test_ports [get_ports {scan_en scan_mode scan_in* scan_out*}]
set clock_ports [get_ports {clk pclk rst_n presetn}]
set data_inputs {}
foreach port [all_inputs] {
  if {$port ni $test_ports && $port ni $clock_ports} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {$port ni $test_ports} {
    lappend data_outputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_cells [lsort -unique $port_cells]
puts "clock report: $stage, $parasitics, [llength $port_cells] registers on port paths"

set channel [open $report w]
puts $channel "Clock skew and insertion at $stage ($parasitics), in ps"
puts $channel ""
puts $channel [format "%-6s %-5s %8s %8s %8s %10s %10s %9s" clock corner sinks mean spread port_regs port_early port_late]

# Measure each clock's sinks and its port registers against their mean
foreach clock {clk pclk} {
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_sink $pin]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    lappend faults "$clock has no registers"
    continue
  }
  set root_loads [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
  if {$root_loads > 64} {
    lappend faults "$clock has no tree: its port drives $root_loads pins"
  }
  foreach corner $corners {
    set times {}
    set port_offsets {}
    set first {}
    set last {}
    foreach pin $sinks {
      set time [arrival $pin $clock $corner]
      if {$time eq ""} {
        lappend faults "$clock reaches no rising edge at [get_full_name $pin]"
        continue
      }
      lappend times $time
      if {![llength $first] || $time < [lindex $first 0]} {
        set first [list $time [get_full_name $pin]]
      }
      if {![llength $last] || $time > [lindex $last 0]} {
        set last [list $time [get_full_name $pin]]
      }
      if {[get_full_name [get_cells -of_objects $pin]] in $port_cells} {
        lappend port_offsets $time
      }
    }
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set early 0.0
    set late 0.0
    if {[llength $port_offsets]} {
      set early [expr {[tcl::mathfunc::min {*}$port_offsets] - $mean}]
      set late [expr {[tcl::mathfunc::max {*}$port_offsets] - $mean}]
    }
    puts $channel [format "%-6s %-5s %8d %8.1f %8.1f %10d %10.1f %9.1f" $clock $corner [llength $times] $mean $spread \
      [llength $port_offsets] $early $late]
    dict set insertion $clock $corner $mean
    lappend extremes [format "%-6s %-5s earliest %7.1f at %s" $clock $corner {*}$first]
    lappend extremes [format "%-6s %-5s latest   %7.1f at %s" $clock $corner {*}$last]

    # Fail on port registers off the mean
    if {max(-$early, $late) > $port_window} {
      lappend faults [format "%s port registers at %s lie %.1f ps from the mean, over %s ps" $clock $corner \
        [expr {max(-$early, $late)}] $port_window]
    }
  }
}

# List the earliest and latest sink of each clock
puts $channel ""
puts $channel [join $extremes "\n"]

# Measure each memory's lead over the flops
puts $channel ""
puts $channel [format "%-48s %-5s %9s %7s" memory corner arrival lead]
lassign $lead_window lead_least lead_most
foreach name $memories {
  set cell [get_cells $name]
  set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  foreach corner $corners {
    set time [arrival $pin clk $corner]
    if {$time eq "" || ![dict exists $insertion clk $corner]} {
      lappend faults "[get_full_name $cell] has no core clock at $corner"
      continue
    }
    set lead [expr {[dict get $insertion clk $corner] - $time}]
    puts $channel [format "%-48s %-5s %9.1f %7.1f" [get_full_name $cell] $corner $time $lead]
    if {$corner eq "slow" && ($lead < $lead_least || $lead > $lead_most)} {
      lappend faults [format "%s leads the flops by %.1f ps at slow, outside %s to %s ps" [get_full_name $cell] $lead \
        $lead_least $lead_most]
    }
  }
}

# Fail on any fault
puts $channel ""
foreach fault $faults {
  puts $channel "FAIL: $fault"
}
puts $channel [expr {[llength $faults] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
close $channel
puts [exec cat $report]
if {[llength $faults]} {
  error "clock report: [llength $faults] faults"
}
