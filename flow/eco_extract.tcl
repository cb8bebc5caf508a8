# Extraction of a changed layout

# The stage times in the open tool, which sign-off runs, because the router's own extraction and timer both miss
# sign-off's figures on the changed paths. The open tool can't read the router's database, so the layout comes from
# its DEF and is written again as a database of the open tool's own.
set def $::env(ECO_DEF)
set database $::env(ECO_TIMING_ODB)
set spef $::env(ECO_SPEF)
puts "eco extract: $def"

# Read the layout with the flow's LEFs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def

# Write the database before extraction, which drops the router's patches
write_db $database

# Give each cut layer the platform's via resistance, which the technology LEF leaves at zero.
# The platform gives it in kohm for the estimates, and sign-off extracts with the same figures in ohms.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rules [read $channel]
close $channel
set vias 0
foreach {match layer kohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rules] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  incr vias
}
if {$vias == 0} {
  error "eco extract: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

# Extract with the platform's rules, one model for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
puts "eco extract: $vias via layers, wrote $database and $spef"
