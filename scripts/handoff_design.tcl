# One level from its hand-off files, one mode at one corner

# The level's netlist is linked against the corner's libraries (at the top,
# the slices' and the PLL's timing views among them), its extracted
# parasitics are read, and then the mode's constraints.
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
puts "Hand-off design: $level, $mode mode at the $corner corner"

# Stop with a message when a file that the analysis needs is missing.
proc need_file {path what} {
  if {![file readable $path]} {
    puts "FAIL  no $what: $path"
    exit 1
  }
}

# libraries of the corner, then the netlist and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
  need_file $lib "library"
  read_liberty $lib
}
need_file $::env(HANDOFF_NETLIST) "netlist"
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
need_file $::env(HANDOFF_SPEF) "parasitics"
read_spef $::env(HANDOFF_SPEF)
