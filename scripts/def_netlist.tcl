# Netlist of a placed layout

# Technology, cells and the memory
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram7_128x64.lef

# Layout
read_def $::env(LAYOUT_DEF)

# Leave out the cells that carry no signal, such as taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -exact [lmap term [$master getMTerms] { $term getSigType }] POWER]
    set signals [lsearch -all -inline -not -exact $signals GROUND]
    if {[llength $signals] == 0} { lappend physical [$master getName] }
  }
}
puts "def netlist: [llength $physical] cells without signals are left out"
write_verilog -remove_cells $physical $::env(NETLIST)
