# Picture of a layout

# Read the kit's views and the layout named in the environment
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $kit/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $kit/fakeram7_128x64.lef
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and pins, without the grid and wires that would hide them
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
# Show the clock tree's wires on a routed layout when asked
if {[info exists ::env(PICTURE_CLOCKS)] && $::env(PICTURE_CLOCKS)} {
  lappend options -display_option [list Nets/Clock true]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
