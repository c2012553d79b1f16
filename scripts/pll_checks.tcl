# PLL placement, keep-out, clock pin and control checks

# Reads the top's final layout with its extracted parasitics at one corner
# in the functional mode, and checks the PLL as the architecture's floorplan
# places it: a cell-free halo, nothing over it but its own AVDD and AVSS
# straps, its clock pin's load and transition, its lock taken through a
# synchroniser, and its divider, bypass and power-down pins driven from
# registers.
set corner $::env(PLL_CORNER)
set halo_um $::env(PLL_HALO_UM)
set load_limit $::env(PLL_CLOCK_LOAD_FF)
set slew_limit $::env(PLL_CLOCK_SLEW_PS)
set failures 0
set checks 0

# Report one result and count it.
proc verdict {passed text} {
  global failures checks
  incr checks
  if {$passed} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Stop with a message when a file that the checks need is missing.
proc need_file {path what} {
  if {![file readable $path]} {
    puts "FAIL  no $what: $path"
    exit 1
  }
}

# layout, libraries of the corner, parasitics and constraints
foreach lef $::env(PLL_LEFS) {
  need_file $lef "LEF"
  read_lef $lef
}
need_file $::env(PLL_DEF) "layout"
read_def $::env(PLL_DEF)
foreach lib $::env(PLL_LIBS) {
  need_file $lib "library"
  read_liberty $lib
}
need_file $::env(PLL_SPEF) "parasitics"
read_spef $::env(PLL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PLL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# the PLL, found by its cell, and its outline in database units
set plls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "core_pll"} {
    lappend plls $inst
  }
}
if {[llength $plls] != 1} {
  puts "FAIL  [llength $plls] instances of core_pll, not 1"
  exit 1
}
set pll [lindex $plls 0]
set pll_name [$pll getName]
set box [$pll getBBox]
set pll_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
puts [format "PLL checks: %s at (%.2f, %.2f) to (%.2f, %.2f) um, %s corner" $pll_name \
  {*}[lmap value $pll_box {expr {double($value) / $microns}}] $corner]

# Return 1 if two boxes {xmin ymin xmax ymax} share some area.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# halo
# No cell, tap or filler may stand within the halo round the PLL.
set halo [expr {round($halo_um * $microns)}]
lassign $pll_box x0 y0 x1 y1
set halo_box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
set intruders {}
foreach inst [$block getInsts] {
  if {$inst eq $pll} {
    continue
  }
  set inst_box [$inst getBBox]
  if {[overlaps $halo_box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] \
  "no cell within $halo_um um of the PLL ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lrange $intruders 0 4]" : ""}])"

# signal routing
# No wire of a signal or clock net may cross the PLL's outline. Only the
# PLL's own nets may reach into it, to its pins, and only within the strip
# along its edge that its LEF leaves open of obstructions.
set pin_nets [dict create]
foreach iterm [$pll getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    dict set pin_nets [[$iterm getNet] getName] 1
  }
}
verdict [expr {[$pll getOrient] eq "R0"}] "the PLL stands in R0, its pins on its north edge ([$pll getOrient])"
set obstruction_top [dict create]
foreach obstruction [[$pll getMaster] getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  set top [expr {[$box yMin] + [$obstruction yMax]}]
  if {![dict exists $obstruction_top $layer] || $top > [dict get $obstruction_top $layer]} {
    dict set obstruction_top $layer $top
  }
}
dict for {layer top} $obstruction_top {
  if {$top < $y1} {
    puts [format "PLL checks: %s open %.3f um deep along the north edge" $layer [expr {double($y1 - $top) / $microns}]]
  }
}

# Return 1 if box a lies wholly within box b.
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
set crossing {}
set pin_wires 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set own [dict exists $pin_nets [$net getName]]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![overlaps $pll_box $shape_box]} {
        continue
      }
      lassign $shape_box sx0 sy0 sx1 sy1
      set part [list [expr {max($sx0, $x0)}] [expr {max($sy0, $y0)}] [expr {min($sx1, $x1)}] [expr {min($sy1, $y1)}]]
      set layer [[$path_shape cget -layer] getName]
      set top [expr {[dict exists $obstruction_top $layer] ? [dict get $obstruction_top $layer] : $y0}]
      if {$own && [inside $part [list $x0 $top $x1 $y1]]} {
        incr pin_wires
        continue
      }
      lappend crossing "[$net getName] on $layer"
      set found 1
      break
    }
  }
}
verdict [expr {[llength $crossing] == 0}] \
  "no signal wire over the PLL beyond its pins ([llength $crossing] nets[expr {[llength $crossing] ? ", such as [lrange $crossing 0 4]" : ""}], $pin_wires pin shapes in the strip)"

# supply wires
# Over the PLL only its own AVDD and AVSS may run, and only on M8 and M9, or
# in vias between those two layers, which join its straps.
set foreign {}
set own 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![overlaps $pll_box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]} {
        continue
      }
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {[$net getName] in {AVDD AVSS} && $layer in {M8 M9 M8-M9}} {
        incr own
      } else {
        lappend foreign "[$net getName] on $layer"
      }
    }
  }
}
verdict [expr {[llength $foreign] == 0}] \
  "only AVDD and AVSS on M8 and M9 over the PLL ([llength $foreign] other shapes[expr {[llength $foreign] ? ", such as [lrange $foreign 0 4]" : ""}], $own of its own)"

# The PLL's own straps are its AVDD and AVSS pins on M8 and M9, tied to the
# nets of those names.
set strap_layers {}
foreach supply {AVDD AVSS} {
  set mterm [[$pll getMaster] findMTerm $supply]
  if {$mterm eq "NULL"} {
    lappend strap_layers "$supply missing"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend strap_layers "$supply [[$geometry getTechLayer] getName]"
    }
  }
  set iterm [$pll findITerm $supply]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
    lappend strap_layers "$supply unconnected"
  }
}
set wrong_straps [lsearch -all -inline -not -regexp $strap_layers {^AV(DD|SS) M[89]$}]
verdict [expr {[llength $strap_layers] > 0 && [llength $wrong_straps] == 0}] \
  "the PLL's AVDD and AVSS are straps on M8 and M9 on their own nets ([lsort -unique $strap_layers])"

# clock pin
# The PLL's clock pin is the core clock's source; its net's load, pins and
# extracted wire, and its transition stay within the PLL's limits.
set clock_pin [get_property [get_clocks core_clk] sources]
set clock_net [get_nets -of_objects $clock_pin]
set load [expr {[$clock_net capacitance [sta::cmd_scene] max] * 1e15}]
set loads [llength [get_pins -of_objects $clock_net -filter "direction == input"]]
verdict [expr {$load <= $load_limit && $loads == 1}] \
  [format "%s drives %d pin with %.2f fF (at most %s fF, one buffer)" [get_full_name $clock_pin] $loads $load $load_limit]
set slew [expr {max([get_property $clock_pin slew_max_rise], [get_property $clock_pin slew_max_fall])}]
verdict [expr {$slew <= $slew_limit}] [format "%s transition %.1f ps (at most %s ps)" [get_full_name $clock_pin] $slew $slew_limit]

# lock
# Lock ends either at the first flop of a two-flop synchroniser, or at the
# asynchronous set and reset pins that assert resets at once (their release
# is synchronised by the reset synchronisers).
set lock_pin [get_pins $pll_name/lock]
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set lock_ends [get_fanout -from $lock_pin -endpoints_only -flat]

# A reset stage's register has the raw reset request on its asynchronous
# clear and, through the kept reset selection, on its D as well. The clear
# holds it while the request is low, so its D changes only under the clear.
set cleared [dict create]
foreach end $lock_ends {
  if {[get_property $end lib_pin_name] in {RESETN SETN}} {
    dict set cleared [get_full_name [get_cells -of_objects $end]] 1
  }
}

# A partition's reset input clears its registers at once, as the
# asynchronous pins of the top's own registers do.
set partition_resets [dict create]
foreach macro [get_cells -hierarchical -filter "ref_name == mpa_slice"] {
  dict set partition_resets [get_full_name $macro]/rst_n 1
}

set chains {}
set stray {}
set held {}
set stages 0
set partitions 0
foreach end $lock_ends {
  set end_name [get_full_name $end]
  set cell [get_cells -of_objects $end]
  set pin [get_property $end lib_pin_name]
  if {$pin in {RESETN SETN}} {
    continue
  }
  if {$pin eq "D" && [dict exists $cleared [get_full_name $cell]]} {
    incr stages
    continue
  }
  if {[dict exists $partition_resets $end_name]} {
    incr partitions
    continue
  }
  # The fanout ends at a gate's input where the mode's constants on another
  # input block it, as test mode does at the reset multiplexers.
  set constants [lmap input [get_pins -of_objects $cell -filter "direction == input"] {
    expr {[sta::pin_sim_logic_value $input] in {0 1} ? [get_full_name $input] : [continue]}
  }]
  if {![dict exists $registers [get_full_name $cell]] && [llength $constants] > 0} {
    lappend held $end_name
    continue
  }
  if {$pin ne "D" || ![dict exists $registers [get_full_name $cell]]} {
    lappend stray $end_name
    continue
  }
  # the first stage's output must reach one flop's D and nothing else, on the same clock
  set first [get_full_name $cell]
  # The scan chain that passes through the first stage carries nothing where
  # the mode holds the scan enable at 0: it ends at a scan flop's SI with SE
  # held, or at a scan multiplexer whose other inputs the constants block.
  set after {}
  foreach next_end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
    set next_cell [get_cells -of_objects $next_end]
    set next_name [get_full_name $next_cell]
    set scan_enable [get_pins -quiet $next_name/SE]
    if {[get_property $next_end lib_pin_name] eq "SI" && [llength $scan_enable] > 0
        && [sta::pin_sim_logic_value $scan_enable] eq "0"} {
      continue
    }
    set blocked [lmap input [get_pins -of_objects $next_cell -filter "direction == input"] {
      expr {[sta::pin_sim_logic_value $input] in {0 1} ? [get_full_name $input] : [continue]}
    }]
    if {![dict exists $registers $next_name] && [llength $blocked] > 0} {
      continue
    }
    lappend after $next_end
  }
  set second [lindex $after 0]
  if {[llength $after] != 1 || [get_property $second lib_pin_name] ne "D"} {
    lappend stray "$end_name (first stage reaches [llength $after] ends)"
    continue
  }
  set second_cell [get_full_name [get_cells -of_objects $second]]
  set first_clock [get_property [get_pins $first/CLK] clocks]
  set second_clock [get_property [get_pins $second_cell/CLK] clocks]
  if {[get_full_name $first_clock] ne [get_full_name $second_clock]} {
    lappend stray "$end_name (stages on [get_full_name $first_clock] and [get_full_name $second_clock])"
    continue
  }
  lappend chains "$first -> $second_cell on [get_full_name $first_clock]"
}
verdict [expr {[llength $chains] > 0 && [llength $stray] == 0}] \
  "lock reaches registers only through a two-flop synchroniser or asynchronous resets ([join $chains {, }]; $stages reset stages under their own clear, $partitions partition reset inputs[expr {[llength $held] ? "; stopped by constants at [join $held {, }]" : ""}][expr {[llength $stray] ? "; also [lrange $stray 0 4]" : ""}])"

# divider, bypass and power-down
# Each starts at registers of the reference clock alone, so that it holds
# its value while the controller keeps the PLL running.
foreach pin_name [concat [lsort -dictionary [lmap pin [get_pins $pll_name/div*] {get_full_name $pin}]] \
    $pll_name/bypass $pll_name/pwrdn] {
  set starts [get_fanin -to [get_pins $pin_name] -startpoints_only -flat]
  set wrong {}
  foreach start $starts {
    set clocks [lmap clock [get_property $start clocks] {get_full_name $clock}]
    if {[string first / [get_full_name $start]] < 0 || $clocks ne "ref_clk"} {
      lappend wrong "[get_full_name $start] ($clocks)"
    }
  }
  verdict [expr {[llength $starts] > 0 && [llength $wrong] == 0}] \
    "$pin_name starts at [llength $starts] reference-clock registers[expr {[llength $wrong] ? ", and at [lrange $wrong 0 4]" : ""}]"
}

# verdict
puts "PLL checks: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
