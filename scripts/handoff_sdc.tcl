# Stand-alone constraints of one mode at one corner

# The project's constraints count the port delays from the mean clock
# arrival at the registers, which they measure on the layout when they are
# read. Reading them here on the final layout and its parasitics, and
# writing them back, fixes each delay's reference register, so the written
# file needs nothing outside itself. The layout is read from its DEF, so
# that the SRAMs and the slices are known as macros and left out of the
# mean, as they are in the flow and at sign-off.
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
puts "Hand-off design: $level, $mode mode at the $corner corner, from the layout"

proc need_file {path what} {
  if {![file readable $path]} {
    puts "FAIL  no $what: $path"
    exit 1
  }
}

# abstracts, libraries, the final layout and its parasitics
foreach lef $::env(HANDOFF_LEFS) {
  need_file $lef "LEF"
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  need_file $lib "library"
  read_liberty $lib
}
need_file $::env(HANDOFF_DEF) "layout"
read_def $::env(HANDOFF_DEF)
need_file $::env(HANDOFF_SPEF) "parasitics"
read_spef $::env(HANDOFF_SPEF)

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, as shift mode holds scan_en, and the registers behind the gate
# then go untimed. Each gate's test enable is held at 0 instead, which
# leaves the gate to its functional enable: the timer passes the clock and
# checks that enable. In functional mode the value is the one that scan_en
# gives anyway.
set gate_pattern [file dirname $::env(HANDOFF_GATE_TEST_PINS)]
set test_pin [file tail $::env(HANDOFF_GATE_TEST_PINS)]
set gate_pins {}
foreach pin [get_pins -hierarchical */$test_pin] {
  if {[string match $gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_pins $pin
  }
}
puts "Hand-off SDC: [llength $gate_pins] clock gate test enables held at 0"
if {[llength $gate_pins]} {
  set_case_analysis 0 $gate_pins
}

# read the project's constraints with the built tree
set ::clock_tree_built 1
need_file $::env(HANDOFF_SDC) "constraints"
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# check that a delay was computed before writing
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
if {$setup_worst eq "" || $hold_worst eq ""} {
  puts "FAIL  no timed path in $mode mode at the $corner corner"
  exit 1
}
puts [format "Hand-off SDC: %s %s %s setup worst %.3f ps, hold worst %.3f ps" $level $mode $corner $setup_worst $hold_worst]

# write the constraints as the timer holds them
write_sdc -digits 6 -no_timestamp $::env(HANDOFF_OUT)
puts "Hand-off SDC: wrote $::env(HANDOFF_OUT)"
