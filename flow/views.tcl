# Hand-off views of the routed block

# Load the routed layout
read_db $::env(VIEW_DB)

# Write the abstract in a session of its own
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
  exit
}

# Load the cells of one corner only, since a second corner loaded would lend its delays to this view
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_spef $::env(VIEW_SPEF)

# Read the functional constraints without input drivers, because the model would count a driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Report the latest output of this corner
set worst [lindex [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1] 0]
puts [format "views: %s latest output %s at %.1f ps" $::env(VIEW_CORNER) \
  [get_full_name [$worst pin]] [expr {[$worst data_arrival_time] * 1e12}]]

# Write this corner's timing model
write_timing_model -library_name pbu_$::env(VIEW_CORNER) -cell_name pbu $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
