# Checks between stages

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
set database [dict get {floorplan 2_floorplan place 3_place cts 4_cts grt 5_1_grt route 5_route} $stage]
set faults {}

# Read the libraries and the stage's database, unless the session holds them already
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$database.odb
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Note every name in the constraints that matches nothing, pattern by pattern
set value_options {-of_objects -filter -hsc}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {[dict get [info frame -1] type] eq "proc"} {
      return $found
    }
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in $::value_options} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" in $options && ![llength $found]} {
      lappend ::faults "constraint: COMMAND $args matches nothing"
    }
    foreach pattern $patterns {
      if {![llength [::checked_COMMAND {*}$options -quiet $pattern]]} {
        lappend ::faults "constraint: COMMAND $pattern matches nothing"
      }
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}

# Hold every macro to its orientation, the core, the grid and its halo
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round(min($halo_x, $halo_y) * $micron)}]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getType] }] BLOCK]
foreach entry $macros {
  set inst [lindex $entry 0]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro: $name is turned [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other [lindex $other 0]
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + 2 * $halo && [$near xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$near yMax] + 2 * $halo && [$near yMin] < [$box yMax] + 2 * $halo} {
      lappend faults "macro: $name and [$other getName] are closer than their halos"
    }
  }
}

# Hold every supply pin to a net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      incr loose
      if {$loose <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      }
    }
  }
}
if {$loose > 10} {
  lappend faults "supply: [expr {$loose - 10}] more supply pins are loose"
}

# Check that each supply grid holds together
foreach net_name {VDD VSS} {
  set options [expr {$stage eq "floorplan" ? {-floorplanning} : {}}]
  if {[catch {check_power_grid -net $net_name -dont_require_terminals {*}$options} message]} {
    lappend faults "supply: $net_name grid: $message"
  }
}

# Check that every endpoint is timed and every register clocked, once the chains are in
if {$stage ne "floorplan" && ![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend faults "constraint: check_setup found unconstrained endpoints or unclocked registers"
}

# Write the views that sign-off and the other tools read
write_def $::env(RESULTS_DIR)/$database.def
if {$stage ne "floorplan"} {
  write_verilog $::env(RESULTS_DIR)/$database.v
}

# Fail on any fault
foreach fault $faults {
  puts "check $stage: $fault"
}
if {[llength $faults]} {
  error "check $stage: [llength $faults] faults"
}
puts "check $stage: macros, supplies and constraints pass"
