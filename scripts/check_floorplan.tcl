# Floorplan and scan targets

# level, placed layout, its LEFs and the level's flow settings
set level $::env(CHECK_LEVEL)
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

# read the flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the flow settings have no $name"
  }
  return [dict get $settings $name]
}

# read the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
puts "Checking $level in [file tail $::env(CHECK_DEF)] against the floorplan and scan targets"

# Return a box {xmin ymin xmax ymax} in um.
proc box_um {box} {
  global microns
  list [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}] \
    [expr {double([$box xMax]) / $microns}] [expr {double([$box yMax]) / $microns}]
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top

# sort the instances
set macros {}
set logic_cells {}
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend logic_cells $inst
    set logic_area [expr {$logic_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "  die %.2f x %.2f um, core %.2f x %.2f um, %d cells, %d macros" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [llength $logic_cells] [llength $macros]]

# Return the gap in um between two boxes along x, negative where they overlap.
proc gap_x {a b} {
  expr {max([lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2])}
}
proc gap_y {a b} {
  expr {max([lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3])}
}

# Return the instances whose master has the given name, by instance name.
proc instances_of {insts master_name} {
  set found {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Return the cells that lie within distance of a box.
proc cells_near {box distance} {
  global logic_cells
  set near {}
  foreach inst $logic_cells {
    set cell [box_um [$inst getBBox]]
    if {[gap_x $cell $box] < $distance - 1e-6 && [gap_y $cell $box] < $distance - 1e-6} {
      lappend near [$inst getName]
    }
  }
  return $near
}

# Return the layers that the supply nets use.
proc supply_layers {} {
  set layers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  return [lsort [dict keys $layers]]
}

# Return the routing level of a layer name such as M5.
proc layer_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Return the highest signal routing layer in the layout, or none. The
# decoder's current layer after a via is the via's upper layer.
proc highest_signal_layer {} {
  set highest 0
  set name none
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer eq "NULL"} continue
      set level [$layer getRoutingLevel]
      if {$level > $highest} {
        set highest $level
        set name [$layer getName]
      }
    }
  }
  return $name
}

# Return the pins of the block's ports: name, layer and box in um.
proc port_pins {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend found [list [$bterm getName] [[$pin_box getTechLayer] getName] [box_um $pin_box]]
      }
    }
  }
  return $found
}

# Return the edge that a pin box touches.
proc pin_edge {pin_box} {
  global die_left die_bottom die_right die_top
  lassign $pin_box left bottom right top
  if {abs($bottom - $die_bottom) < 0.01} { return south }
  if {abs($top - $die_top) < 0.01} { return north }
  if {abs($left - $die_left) < 0.01} { return west }
  if {abs($right - $die_right) < 0.01} { return east }
  return inside
}

# Return the driving pin of a net, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the output pin of an instance, or NULL.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return 1 if a pin's net is driven by a tie cell.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Return BUF for a buffer or delay cell, INV for an inverter, clock
# inverters included, or nothing.
proc buffer_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return BUF
  }
  if {[regexp {^(CK)?INV} $master]} {
    return INV
  }
  return ""
}

# Return the source of a clock pin: the input port or the cell pin that
# drives it through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[buffer_kind $inst] ne ""} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "no source"
}

# Return the scan enable's nets through buffers and inverters, each with 1
# where it is inverted.
proc scan_enable_nets {} {
  set enable_nets [dict create]
  set port [[ord::get_db_block] findBTerm [setting SCAN_ENABLE_PORT]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return $enable_nets
  }
  set walk [list [list [$port getNet] 0]]
  for {set index 0} {$index < [llength $walk]} {incr index} {
    lassign [lindex $walk $index] net inverted
    if {[dict exists $enable_nets $net]} continue
    dict set enable_nets $net $inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [buffer_kind $inst]
      set output [output_pin $inst]
      if {![$iterm isInputSignal] || $kind eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend walk [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    }
  }
  return $enable_nets
}

# Return the value on a pin with the scan enable at 1 (shift) or at 0,
# through buffers, inverters and up to three levels of AND-OR gates: const
# 0 or 1, or deps with the gate inputs that it then depends on. Timing
# repair may rebuild a scan multiplexer from other gates of the same
# function (an AO22 with its pairs swapped, an AOI22 and an inverter, an
# AO32 with a term of the data merged in, an AO21 after an AND2), so the
# multiplexer is found by its function and not by its cell.
proc shift_value {iterm enable_nets shift depth} {
  set net [$iterm getNet]
  set inverted 0
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    if {[dict exists $enable_nets $net]} {
      return [list const [expr {[dict get $enable_nets $net] ^ $inverted ? !$shift : $shift}]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set kind [buffer_kind $inst]
    if {$kind eq ""} {
      set value [expr {$depth < 3 ? [gate_value $inst $enable_nets $shift [expr {$depth + 1}]] : ""}]
      if {$value eq ""} break
      return [expr {$inverted ? [invert_value $value] : $value}]
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list deps [list $iterm]]
}

# Return a value inverted.
proc invert_value {value} {
  lassign $value kind content
  expr {$kind eq "const" ? [list const [expr {!$content}]] : $value}
}

# Combine values by AND (or by OR with the constants swapped).
proc combine_values {values absorbing} {
  set deps {}
  foreach value $values {
    lassign $value kind content
    if {$kind eq "const" && $content == $absorbing} {
      return [list const $absorbing]
    }
    if {$kind eq "deps"} {
      lappend deps {*}$content
    }
  }
  expr {[llength $deps] ? [list deps [lsort -unique $deps]] : [list const [expr {!$absorbing}]]}
}

# Return the value of an AND, OR, AO or OA gate's output, or nothing for
# another kind of cell. AO and OA gates group their inputs by letter.
proc gate_value {inst enable_nets shift depth} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(AOI|AO|OAI|OA)[0-9]+x} $master -> family]} {
    set grouped 1
  } elseif {[regexp {^(NAND|AND|NOR|OR)[0-9]+x} $master -> family]} {
    set grouped 0
  } else {
    return ""
  }
  set inner [expr {[regexp {^(AOI|AO|NAND|AND)$} $family] ? 0 : 1}]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set group [expr {$grouped ? [string index $pin 0] : "all"}]
    dict lappend groups $group [shift_value $iterm $enable_nets $shift $depth]
  }
  set terms {}
  dict for {group values} $groups {
    lappend terms [combine_values $values $inner]
  }
  set value [expr {$grouped ? [combine_values $terms [expr {!$inner}]] : [lindex $terms 0]}]
  expr {[regexp {^(AOI|OAI|NAND|NOR)$} $family] ? [invert_value $value] : $value}
}

# Return the pin that takes the chain in front of a flop's D: the one input
# that D follows in shift and ignores with the scan enable at 0, or NULL.
proc scan_pin {flop enable_nets} {
  set data [$flop findITerm D]
  lassign [shift_value $data $enable_nets 1 0] kind shifted
  if {$kind ne "deps" || [llength $shifted] != 1} {
    return NULL
  }
  lassign [shift_value $data $enable_nets 0 0] kind functional
  if {$kind eq "deps" && $shifted in $functional} {
    return NULL
  }
  return $shifted
}

# Find the scan cells: each scan flop takes its chain on SI, each flop with
# an asynchronous reset on the chain input of its scan multiplexer. Fill
# chain_cell (the pin that takes the chain, to its flop) and return the
# scan cells, the flops that are none, and the spare scan flops, whose
# clock is tied and which belong to no chain.
proc find_scan_cells {} {
  global chain_cell
  array unset chain_cell
  set enable_nets [scan_enable_nets]

  set scan_cells {}
  set plain_flops {}
  set spare_flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [tied [$inst findITerm CLK]]} {
      lappend spare_flops $inst
    } elseif {[string match SDF* $master]} {
      set enable [[$inst findITerm SE] getNet]
      if {$enable ne "NULL" && [dict exists $enable_nets $enable] && [dict get $enable_nets $enable] == 0} {
        set chain_cell([$inst findITerm SI]) $inst
        lappend scan_cells $inst
      } else {
        lappend plain_flops $inst
      }
    } elseif {[regexp {^(ASYNC_)?DFF} $master]} {
      set pin [scan_pin $inst $enable_nets]
      if {$pin ne "NULL"} {
        set chain_cell($pin) $inst
        lappend scan_cells $inst
      } else {
        lappend plain_flops $inst
      }
    }
  }
  return [list $scan_cells $plain_flops $spare_flops]
}

# Return 1 for a lockup latch: a cell of the flow's lockup latch, in any
# size and threshold.
proc lockup_latch {inst} {
  global lockup_family
  expr {$lockup_family ne "" && [string match "${lockup_family}x*" [[$inst getMaster] getName]]}
}

# Return what a net reaches through buffers, inverters and lockup latches:
# the scan cells whose chain pins it drives and the scan outputs, each with
# the lockup latches on the way.
proc chain_loads {net} {
  global chain_cell
  set found {}
  set seen [dict create]
  set walk [list [list $net {}]]
  for {set index 0} {$index < [llength $walk]} {incr index} {
    lassign [lindex $walk $index] net latches
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[info exists chain_cell($iterm)]} {
        lappend found [list cell $chain_cell($iterm) [$chain_cell($iterm) getName] $latches]
        continue
      }
      set inst [$iterm getInst]
      set output [output_pin $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[buffer_kind $inst] ne ""} {
        lappend walk [list [$output getNet] $latches]
      } elseif {[lockup_latch $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend walk [list [$output getNet] [concat $latches [list $inst]]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match "[setting SCAN_OUT_PORT]\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] [$bterm getName] $latches]
      }
    }
  }
  return $found
}

# Return what is wrong with one link of a chain from a cell of one clock to
# a cell of another, or nothing. A change of clock needs exactly one lockup
# latch, clocked as the cell before it, and a link within one clock none.
proc link_fault {from to latches where} {
  if {$from eq $to && [llength $latches] == 0} {
    return ""
  }
  if {$from eq $to} {
    return "lockup latch [[lindex $latches 0] getName] within $from before $where"
  }
  if {[llength $latches] != 1} {
    return "[llength $latches] lockup latches from $from to $to before $where"
  }
  set latch_clock [clock_source [[lindex $latches 0] findITerm CLK]]
  if {$latch_clock ne $from} {
    return "lockup latch [[lindex $latches 0] getName] on $latch_clock after a cell on $from"
  }
  return ""
}

# Trace chain i from scan_in[i], link by link, to scan_out[i]. The scan
# ports are timed to the main clock, so a chain begins and ends on it.
# Return the names of its cells, its clocks in order, its lockup latches
# and the fault that ended it, or none.
proc trace_chain {chain main_clock} {
  set block [ord::get_db_block]
  set port [$block findBTerm "[setting SCAN_IN_PORT]\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list {} {} 0 "no net on [setting SCAN_IN_PORT]\[$chain\]"]
  }
  set names {}
  set clocks [list $main_clock]
  set latch_count 0
  set seen [dict create]
  set net [$port getNet]
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list $names $clocks $latch_count "[llength $loads] chain loads on [$net getName]: [lmap load [lrange $loads 0 3] {lindex $load 2}]"]
    }
    lassign [lindex $loads 0] kind load name latches
    incr latch_count [llength $latches]
    if {$kind eq "port"} {
      if {$load ne "[setting SCAN_OUT_PORT]\[$chain\]"} {
        return [list $names $clocks $latch_count "ends at $load"]
      }
      set fault [link_fault [lindex $clocks end] $main_clock $latches $load]
      return [list $names $clocks $latch_count [expr {$fault eq "" ? "none" : $fault}]]
    }
    if {[dict exists $seen $load]} {
      return [list $names $clocks $latch_count "loops back to $name"]
    }
    dict set seen $load 1
    set clock [clock_source [$load findITerm CLK]]
    set fault [link_fault [lindex $clocks end] $clock $latches $name]
    if {$fault ne ""} {
      return [list $names $clocks $latch_count $fault]
    }
    if {$clock ne [lindex $clocks end]} {
      lappend clocks $clock
    }
    lappend names $name
    set output [output_pin $load]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return [list $names $clocks $latch_count "$name drives nothing"]
    }
    set net [$output getNet]
  }
}

# utilization, cells and SRAMs over the core
set utilization [expr {($logic_area + $macro_area) / $core_area}]
puts [format "  cells %.0f um2, SRAMs and blocks %.0f um2, core %.0f um2" $logic_area $macro_area $core_area]

# routing layers of the flow
set lowest_layer [setting MIN_ROUTING_LAYER]
set highest_layer [setting MAX_ROUTING_LAYER]

if {$level eq "mpa_slice"} {
  puts "Partition targets"

  # utilization: 56% at the floorplan, with room for the buffers of placement
  verdict [expr {$utilization >= 0.53 && $utilization <= 0.66}] \
    [format "utilization %.1f%% (56%% at the floorplan, at most 66%% once placed)" [expr {100 * $utilization}]]

  # SRAMs and their orientation
  set ingress [instances_of $macros fakeram7_64x256]
  set context [instances_of $macros fakeram_256x64]
  set tables [instances_of $macros fakeram_256x128]
  verdict [expr {[llength $ingress] == 2 && [llength $context] == 1 && [llength $tables] == 2 && [llength $macros] == 5}] \
    "SRAMs: [llength $ingress] ingress, [llength $context] context, [llength $tables] table, [llength $macros] in all (2, 1, 2, 5)"
  foreach inst $macros {
    verdict [expr {[$inst getOrient] in {R0 MY}}] "[$inst getName] in [$inst getOrient] (R0 or MY)"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed ([$inst getPlacementStatus])"
    set box [box_um [$inst getBBox]]
    verdict [expr {abs([lindex $box 3] - $core_top) < 0.3}] \
      [format "%s against the far edge (top %.2f, core %.2f)" [$inst getName] [lindex $box 3] $core_top]
  }

  # ingress pair: MY to the west, R0 to the east, pins facing the 30 um channel
  if {[llength $ingress] == 2} {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $ingress]
    lassign $pair west east
    set channel [gap_x [box_um [$west getBBox]] [box_um [$east getBBox]]]
    verdict [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
      "ingress pair pins face each other ([$west getOrient] west, [$east getOrient] east)"
    verdict [expr {$channel >= 28.0 && $channel <= 32.0}] [format "ingress channel %.2f um (about 30)" $channel]
  }

  # hole-list and pending SRAMs on the short edges, pins inward
  set row_halo [setting MACRO_ROWS_HALO_X]
  if {[llength $tables] == 2} {
    set sides [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tables]
    lassign $sides west east
    set west_box [box_um [$west getBBox]]
    set east_box [box_um [$east getBBox]]
    verdict [expr {abs([lindex $west_box 0] - $core_left) < 0.3 && [$west getOrient] eq "MY"}] \
      "[$west getName] on the west edge, pins inward ([$west getOrient])"
    verdict [expr {abs([lindex $east_box 2] - $core_right) < 0.3 && [$east getOrient] eq "R0"}] \
      "[$east getName] on the east edge, pins inward ([$east getOrient])"

    # control channels: rows in them need 14 um inside the halos for taps
    foreach side [list $west $east] {
      set side_box [box_um [$side getBBox]]
      set nearest 1e9
      foreach other $macros {
        if {$other eq $side} continue
        set gap [gap_x $side_box [box_um [$other getBBox]]]
        if {$gap >= 0 && $gap < $nearest} {
          set nearest $gap
        }
      }
      verdict [expr {$nearest - 2 * $row_halo >= 14.0}] \
        [format "channel at %s %.2f um, rows %.2f um wide (at least 14)" [$side getName] $nearest [expr {$nearest - 2 * $row_halo}]]
    }
  }

  # Keep-outs: no cell in an SRAM's halo. Global placement still leaves
  # cells there, which detailed placement clears, so this check wants the
  # detailed placement or a later stage.
  foreach inst $macros {
    set near [cells_near [box_um [$inst getBBox]] $row_halo]
    verdict [expr {[llength $near] == 0}] \
      "no cell within $row_halo um of [$inst getName] ([llength $near] found[expr {[llength $near] ? ", such as [lindex $near 0]" : ""}])"
  }

  # pins: spine edge, M3 and M5, ingress west, egress east, the rest in the middle
  set pins [port_pins]
  set middle [expr {($die_left + $die_right) / 2}]
  set width [expr {$die_right - $die_left}]
  set off_edge {}
  set off_layer {}
  set misplaced {}
  foreach pin $pins {
    lassign $pin name layer pin_box
    set x [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
    if {[pin_edge $pin_box] ne "south"} { lappend off_edge $name }
    if {$layer ni {M3 M5}} { lappend off_layer $name }
    if {[string match in_* $name] && $x > $middle} { lappend misplaced $name }
    if {[string match out_* $name] && $x < $middle} { lappend misplaced $name }
    if {[regexp {^(clk|rst_n|evt_|reg_|scan_)} $name] && abs($x - $middle) > $width / 6} { lappend misplaced $name }
  }
  set signal_ports [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]
  verdict [expr {[llength $pins] > 0 && [llength $pins] == [llength $signal_ports]}] \
    "[llength $pins] pins placed for [llength $signal_ports] signal ports"
  verdict [expr {[llength $off_edge] == 0}] "pins on the spine edge ([llength $off_edge] elsewhere)"
  verdict [expr {[llength $off_layer] == 0}] "pins on M3 and M5 ([llength $off_layer] on other layers)"
  verdict [expr {[llength $misplaced] == 0}] \
    "ingress west, egress east, control in the middle third ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"

  # routing layers: signals M2 to M6, own grid up to M6
  verdict [expr {$lowest_layer eq "M2" && $highest_layer eq "M6"}] "signal layers $lowest_layer to $highest_layer (M2 to M6)"
  set grid [supply_layers]
  verdict [expr {[llength $grid] > 0 && [lindex [lsort -command {apply {{a b} {expr {[layer_level $a] - [layer_level $b]}}}} $grid] end] eq "M6"}] \
    "supply grid on [join $grid {, }] (up to M6)"
  set top_wire [highest_signal_layer]
  verdict [expr {$top_wire eq "none" || [layer_level $top_wire] <= [layer_level $highest_layer]}] \
    "signal wires up to $top_wire (at most $highest_layer)"

  # scan: eight chains on the clock port once they are stitched
  set scan_chain_target 8
  set main_clock clk
  set shared_chain none
  set lockup_family ""
} else {
  puts "Top targets"

  # partitions: two rows of four, north R0 and south MX, about 3:1 die
  set slices [instances_of $macros mpa_slice]
  set plls [instances_of $macros core_pll]
  verdict [expr {[llength $slices] == 8 && [llength $plls] == 1}] "[llength $slices] slices and [llength $plls] PLL (8 and 1)"
  set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
  verdict [expr {$aspect >= 2.6 && $aspect <= 3.4}] [format "die aspect %.2f (about 3)" $aspect]
  set middle_y [expr {($die_bottom + $die_top) / 2}]
  set rows [dict create north {} south {}]
  foreach inst $slices {
    set box [box_um [$inst getBBox]]
    set row [expr {[lindex $box 1] > $middle_y ? "north" : "south"}]
    dict lappend rows $row $inst
    set wanted [expr {$row eq "north" ? "R0" : "MX"}]
    verdict [expr {[$inst getOrient] eq $wanted}] "[$inst getName] in the $row row, [$inst getOrient] ($wanted)"
  }

  # channels between neighbours: at most 10 um, but for the PLL gap
  set pll_box {}
  if {[llength $plls] == 1} {
    set pll [lindex $plls 0]
    set pll_box [box_um [$pll getBBox]]
    verdict [expr {[$pll getOrient] in {R0 MY}}] "[$pll getName] in [$pll getOrient] (R0 or MY)"
  }
  foreach row {north south} {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
    for {set i 1} {$i < [llength $members]} {incr i} {
      set a [box_um [[lindex $members [expr {$i - 1}]] getBBox]]
      set b [box_um [[lindex $members $i] getBBox]]
      set gap [gap_x $a $b]
      set pll_between [expr {[llength $pll_box] && [lindex $pll_box 0] >= [lindex $a 2] && [lindex $pll_box 2] <= [lindex $b 0]}]
      if {$pll_between} {
        verdict [expr {$gap >= [lindex $pll_box 2] - [lindex $pll_box 0] + 16.0}] [format "PLL gap in the %s row %.2f um (PLL and its 8 um halo)" $row $gap]
      } else {
        verdict [expr {$gap >= 0 && $gap <= 10.0 + 1e-6}] [format "channel in the %s row %.2f um (at most 10)" $row $gap]
      }
    }
  }

  # keep-outs: 8 um cell-free halo and no signal routing over the PLL
  if {[llength $pll_box]} {
    set near [cells_near $pll_box 8.0]
    verdict [expr {[llength $near] == 0}] "no cell within 8 um of the PLL ([llength $near] found)"
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set obstruction_box [box_um [$obstruction getBBox]]
      if {[gap_x $obstruction_box $pll_box] <= 0 && [gap_y $obstruction_box $pll_box] <= 0} {
        lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    set blocked [lsort -unique $blocked]
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $blocked} { lappend missing $layer }
    }
    verdict [expr {[llength $missing] == 0}] "routing keep-out over the PLL on M1 to M7 ([llength $missing] layers open)"
  }

  # Pins: ingress west, egress east, AHB-Lite, events, test and scan chains
  # 0 to 35 north, ref_clk and ref_rst_n south beside the PLL. Chain
  # 4 + 8s + c is chain c of slice s, so chains 36 to 67 belong to the
  # south row and come in from the south edge over their own slice.
  set south_chains [expr {4 + 8 * 4}]
  set misplaced {}
  foreach pin [port_pins] {
    lassign $pin name layer pin_box
    set edge [pin_edge $pin_box]
    set x [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
    if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> bit]} {
      if {$bit < $south_chains} {
        set placed [expr {$edge eq "north"}]
      } else {
        set slice [$block findInst "u_slice[expr {($bit - 4) / 8}]"]
        set span [expr {$slice eq "NULL" ? {0 0 0 0} : [box_um [$slice getBBox]]}]
        set placed [expr {$edge eq "south" && $x >= [lindex $span 0] && $x <= [lindex $span 2]}]
      }
    } elseif {[regexp {^in_} $name]} {
      set placed [expr {$edge eq "west"}]
    } elseif {[regexp {^out_} $name]} {
      set placed [expr {$edge eq "east"}]
    } elseif {[regexp {^(ahb_|evt_|fabric_clk$|fabric_rst_n$|core_rst_n$|test_mode$|scan_en$)} $name]} {
      set placed [expr {$edge eq "north"}]
    } elseif {[regexp {^ref_(clk|rst_n)$} $name]} {
      set placed [expr {$edge eq "south" && abs($x - ($die_left + $die_right) / 2) <= 30.0}]
    } else {
      set placed 0
    }
    if {!$placed} {
      lappend misplaced "$name ($edge)"
    }
  }
  verdict [expr {[llength $misplaced] == 0}] \
    "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"

  # routing layers: signals to M7, supply mesh on M8 and M9
  verdict [expr {$lowest_layer eq "M2" && $highest_layer eq "M7"}] "signal layers $lowest_layer to $highest_layer (M2 to M7)"
  set grid [supply_layers]
  verdict [expr {"M8" in $grid && "M9" in $grid}] "supply grid on [join $grid {, }] (mesh on M8 and M9)"
  set top_wire [highest_signal_layer]
  verdict [expr {$top_wire eq "none" || [layer_level $top_wire] <= [layer_level $highest_layer]}] \
    "signal wires up to $top_wire (at most $highest_layer)"

  # scan: four chains on the PLL's clock, one of them through the other clocks
  set scan_chain_target 4
  set main_clock u_pll/clk_out
  set shared_chain [setting SCAN_SHARED_CHAIN]
  regexp {^([A-Z]+)x} [setting SCAN_LOCKUP_CELL] -> lockup_family
}

# Scan: every flop a scan cell, each chain from scan_in[i] to scan_out[i]
# through buffers, inverters and lockup latches, on the main clock but for
# the shared chain, which passes the other clocks through a lockup latch at
# each change, the chains balanced within one cell, and the chain list that
# the stitch wrote equal to the netlist, where given.
lassign [find_scan_cells] scan_cells plain_flops spare_flops
if {[llength $spare_flops] > 0} {
  set loose {}
  foreach inst $spare_flops {
    if {![tied [$inst findITerm SE]] || ![tied [$inst findITerm SI]] || ![tied [$inst findITerm D]]} {
      lappend loose [$inst getName]
    }
  }
  verdict [expr {[llength $loose] == 0}] \
    "[llength $spare_flops] spare scan flops with the clock tied, off the chains, each with D, SI and SE tied ([llength $loose] not[expr {[llength $loose] ? ", such as [lindex $loose 0]" : ""}])"
}
if {[llength $scan_cells] == 0} {
  puts "  open  scan: no scan cells in this layout yet, so its $scan_chain_target chains are not judged"
} else {
  verdict [expr {[llength $plain_flops] == 0}] \
    "[llength $scan_cells] scan cells, [llength $plain_flops] flops without scan[expr {[llength $plain_flops] ? ", such as [[lindex $plain_flops 0] getName]" : ""}]"
  set traced [dict create]
  set lengths {}
  set on_chains 0
  for {set chain 0} {$chain < $scan_chain_target} {incr chain} {
    lassign [trace_chain $chain $main_clock] names clocks latch_count fault
    dict set traced $chain $names
    lappend lengths [llength $names]
    incr on_chains [llength $names]
    if {$fault eq "none" && $chain ne $shared_chain && [llength $clocks] > 1} {
      set fault "[join $clocks {, }] on a chain of $main_clock only"
    }
    verdict [expr {$fault eq "none" && [llength $names] > 0}] \
      "chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [llength $names] cells, $latch_count lockup latches, clocks [join $clocks {, }][expr {$fault eq "none" ? "" : ", broken: $fault"}]"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$longest - $shortest <= 1}] "$scan_chain_target chains balanced, $shortest to $longest cells (within one)"
  verdict [expr {$on_chains == [llength $scan_cells]}] "$on_chains of [llength $scan_cells] scan cells on the chains"

  # the chain list, one line a cell: chain number and cell name
  if {[info exists ::env(CHECK_SCAN_CHAINS)]} {
    set listed [dict create]
    set list_file [open $::env(CHECK_SCAN_CHAINS)]
    set unparsed 0
    while {[gets $list_file line] >= 0} {
      if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
        dict lappend listed $chain $name
      } else {
        incr unparsed
      }
    }
    close $list_file
    set differences {}
    foreach chain [lsort -unique -integer [concat [dict keys $listed] [dict keys $traced]]] {
      set in_list [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
      set in_netlist [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : {}}]
      if {$in_list ne $in_netlist} {
        lappend differences "chain $chain ([llength $in_list] listed, [llength $in_netlist] in the netlist)"
      }
    }
    verdict [expr {$unparsed == 0 && [llength $differences] == 0}] \
      "chain list [file tail $::env(CHECK_SCAN_CHAINS)] as in the netlist ($unparsed lines not understood, [llength $differences] chains differ[expr {[llength $differences] ? ", such as [lindex $differences 0]" : ""}])"
  }
}

# verdict
puts "$checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  exit 1
}
exit 0
