# Scan chain stitch

# Stitch the scan flops into balanced chains by their places after global
# placement. The die is cut into as many strips as there are chains, each
# with the same number of flops. A chain runs up the west half of its strip
# and down the east half, so that both of its ends lie near the pins, and it
# snakes across each band of its half on the way.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_BAND_UM) * $microns)}]

# Return the library cell of the given name.
proc master_named {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "no cell $name"
  }
  return $master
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

# Return BUF for a buffer, INV for an inverter (the clock inverters that
# placement's repair may choose included), or nothing.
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

# Return the output net of a one-output instance.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 931 "[$inst getName] has no output"
}

# Add a buffer from one net to another, at the given place.
proc add_buffer {name from to x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [master_named $::env(SCAN_BUFFER_CELL)] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the place of a port's pin, moved onto the core.
proc port_place {port} {
  set box [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  return [list $x $y]
}

# Return the net behind an input port's buffer. Placement may have buffered
# the port already; otherwise add a buffer beside its pin.
proc port_buffer_output {port buffer_name net_name} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[buffer_kind [$iterm getInst]] eq "BUF"} {
      return [output_net [$iterm getInst]]
    }
  }
  set buffered [odb::dbNet_create [ord::get_db_block] $net_name]
  add_buffer $buffer_name $net $buffered {*}[port_place $port]
  return $buffered
}

# Return the buffer that drives an output port, its input left free. The
# port's buffer from placement is used if there is one.
proc port_buffer_input {port buffer_name} {
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set buffer [$driver getInst]
    if {[buffer_kind $buffer] ne "BUF"} {
      utl::error FLW 934 "[$port getName] is driven by [$buffer getName]"
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL" && [$old getITermCount] == 0 && [$old getBTermCount] == 0} {
      odb::dbNet_destroy $old
    }
    return $buffer
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [master_named $::env(SCAN_BUFFER_CELL)] $buffer_name]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[port_place $port]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The scan enable's nets: placement may have buffered it, with buffers or
# pairs of inverters, so the nets of even inversion are its own.
set enable_nets [list $scan_enable]
set walk [list [list $scan_enable 0]]
for {set index 0} {$index < [llength $walk]} {incr index} {
  lassign [lindex $walk $index] net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [buffer_kind $inst]
    if {![$iterm isInputSignal] || $kind eq ""} {
      continue
    }
    set next_inverted [expr {$kind eq "INV" ? !$inverted : $inverted}]
    lappend walk [list [output_net $inst] $next_inverted]
    if {!$next_inverted} {
      lappend enable_nets [output_net $inst]
    }
  }
}

# scan cells: each with the pin that takes the chain and its place
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_pin [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    # the multiplexer that the swap put in front of D, behind any buffer that
    # placement's repair put between them
    set mux_driver [net_driver [[$inst findITerm D] getNet]]
    while {$mux_driver ne "NULL" && [buffer_kind [$mux_driver getInst]] eq "BUF"} {
      set mux_driver [net_driver [[[$mux_driver getInst] findITerm A] getNet]]
    }
    set mux [expr {$mux_driver eq "NULL" ? "NULL" : [$mux_driver getInst]}]
    set select [expr {$mux eq "NULL" ? "NULL" : [$mux findITerm B2]}]
    if {$select eq "NULL" || [$select getNet] ni $enable_nets} {
      set found [expr {$mux eq "NULL" ? "nothing" : "[$mux getName] ([[$mux getMaster] getName])"}]
      utl::error FLW 932 "[$inst getName] has no scan multiplexer: D is driven by $found"
    }
    set scan_pin [$mux findITerm B1]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list $x $y $inst $scan_pin]
}
set cell_count [llength $cells]
puts "Scan: $cell_count scan cells in $chain_count chains"

# Order the cells of one half strip by bands of y, snaking in x.
proc snake {cells band upward} {
  set keyed {}
  foreach cell $cells {
    lassign $cell x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $cell]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The chain list names each chain's cells from scan input to scan output.
set chain_list [open $::env(SCAN_CHAIN_LIST) w]

# strips of equal count, west to east
set by_x [lsort -integer -index 0 $cells]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$cell_count / $chain_count + ($chain < $cell_count % $chain_count ? 1 : 0)}]
  set strip [lrange $by_x $first [expr {$first + $length - 1}]]
  incr first $length

  # up the west half, down the east half
  set half [expr {$length / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $strip $half end] $band 0]]

  # the scan ports, each with a buffer beside its pin
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 933 "no scan ports for chain $chain"
  }
  set head [port_buffer_output $scan_in "scan_in_buffer$chain" "scan_chain${chain}_head"]

  # each cell's output drives the next cell's scan pin
  set previous $head
  set wire 0
  lassign [lindex $order 0] last_x last_y
  foreach cell $order {
    lassign $cell x y inst scan_pin
    puts $chain_list "$chain [$inst getName]"
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # the last cell drives the scan output through a buffer
  set last_buffer [port_buffer_input $scan_out "scan_out_buffer$chain"]
  [$last_buffer findITerm A] connect $previous
  puts [format "  chain %d: %d cells, %.0f um between cells" $chain [llength $order] [expr {double($wire) / $microns}]]
}
close $chain_list

# Put the added port buffers on the supplies. Insertion leaves their VDD and
# VSS pins open; the grid's global connections are kept in the database.
global_connect
