# Clock tree preparation

# Clock wires run on M5, whose resistance is well under the platform's
# estimate for all layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the SRAMs' clocks off the clock net before the tree is built.
# The tree builder puts macros on a tree of their own, balanced apart from
# the registers; the repair hook hangs them on the register tree instead.
# An SRAM behind its own clock gate leaves the net at the gate's clock pin.
set ::sram_clock_pins {}
set block [ord::get_db_block]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "is_clock == 1"] {
  set pin_name [get_full_name $pin]
  set entry [$block findITerm $pin_name]
  foreach iterm [[$entry getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set entry [[$iterm getInst] findITerm CLK]
    }
  }
  lappend ::sram_clock_pins $pin_name [[$entry getInst] getName]/[[$entry getMTerm] getName] [[$entry getNet] getName]
  $entry disconnect
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 3}] SRAM clocks held off the tree"
