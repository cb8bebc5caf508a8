# Scan flops in place of plain ones

source [file join [file dirname [info script]] scan_rules.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Find the shift enable's net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Choose the flops, leaving asynchronous ones and synchroniser first stages as they are
set swaps {}
set kept {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [is_scan_flop $inst]} {
    continue
  }
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  if {$twin eq "NULL" || [is_sync_first_stage $inst]} {
    lappend kept "[$inst getName] [[$inst getMaster] getName]"
    continue
  }
  lappend swaps [list $inst $twin]
}

# Rebuild each chosen flop from its twin under the same name, on the same nets
foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
}
puts "scan swap: [llength $swaps] flops now scan flops, [llength $kept] kept plain"

# List the plain flops that stay off the chains
set channel [open $::env(REPORTS_DIR)/scan_unswapped.txt w]
puts $channel [join $kept "\n"]
close $channel
