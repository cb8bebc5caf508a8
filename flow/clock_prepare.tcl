# Clock tree preparation

set block [ord::get_db_block]

# Price clock wires on the layer that carries the tree
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Find the memories' clock pins by query
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
  if {[llength $pins] != 1} {
    error "clock prepare: [$inst getName] has [llength $pins] clock pins, not one"
  }
  set iterm [$inst findITerm [get_property [lindex $pins 0] lib_pin_name]]
  lappend ::memory_clock_pins [list $iterm [[$iterm getNet] getName]]
}

# Take the memories off the clock while the register tree is built.
# The tree builder would give them a macro tree of their own, clocked far from the flops.
# The finishing script hangs them back on the register tree, ahead of the flops.
foreach entry $::memory_clock_pins {
  [lindex $entry 0] disconnect
}
puts "clock prepare: [llength $::memory_clock_pins] memory clock pins taken off the clock"
