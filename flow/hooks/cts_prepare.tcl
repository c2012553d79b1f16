# Clock tree preparation

# Clock wires run on M5, whose resistance is well under the platform's
# estimate for all layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the SRAMs' clock pins off the clock net before the tree is built.
# The tree builder puts macros on a tree of their own, balanced apart from
# the registers; the repair hook hangs them on the register tree instead.
set ::sram_clock_pins {}
set block [ord::get_db_block]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "is_clock == 1"] {
  set pin_name [get_full_name $pin]
  set iterm [$block findITerm $pin_name]
  lappend ::sram_clock_pins $pin_name [[$iterm getNet] getName]
  $iterm disconnect
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held off the tree"
