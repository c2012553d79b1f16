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

# Move each register clock gate to the middle of the registers it drives.
# Placement leaves some gates at one end of their group, so the tree behind
# the gate needs long wires, repeaters and extra levels, and its registers
# are clocked later than the rest of the slice (run GC2: the slice's
# registers spread over 81 ps at SS with the gates as placed, 42 ps with
# them moved and the tree's buffers at most 60 um apart).
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count < 2} {
    continue
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  incr gates_moved
}
detailed_placement
puts "Clock tree: $gates_moved clock gates moved to the middle of their registers"
