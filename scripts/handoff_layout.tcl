# Netlist with every cell, and the abstract, of a final layout

# OpenROAD reads the final DEF, which holds fill, tap and decap cells, and
# writes them all into the netlist. With an abstract asked for, it also
# writes the block's LEF with every used layer covered.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# netlist with the physical-only cells
write_verilog $::env(PHYSICAL_NETLIST)
puts "Hand-off layout: wrote $::env(PHYSICAL_NETLIST)"

# abstract, every occupied layer obstructed
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "Hand-off layout: wrote $::env(ABSTRACT_LEF)"
}
