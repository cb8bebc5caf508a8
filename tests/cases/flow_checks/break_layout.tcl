# Placed layout with a turned macro and a loose supply pin

# Read the placed design
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Turn the first memory a quarter
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "broken: [$inst getName] turned R90"
    break
  }
}

# Take one flop off its supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    puts "broken: [$inst getName]/VDD disconnected"
    break
  }
}

# Run the flow's checks on it
source [file join $::env(FLOW_SCRIPTS) checks.tcl]
