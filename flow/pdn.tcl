# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails along the rows
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps over cells and memories alike
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Carry M6 up to the mesh on sparse M7 straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Mesh of 25% of each layer for each rail, out to the die's edges where the parent feeds it
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.8 -pitch 7.2 -offset 1.6 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.8 -pitch 7.2 -offset 1.6 -extend_to_boundary

# Vias, spread on M6 to M7 and M8 to M9 to keep the cut spacing of those layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give the memories straps of their own, twice as dense as the core's, down to their M4 supply pins.
# The ten memories draw three quarters of the workload's power, and the core's single M7 strap over each one was the
# narrowest part of the path from the mesh.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 2.0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}
