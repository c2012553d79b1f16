# Wiring after the setup ECO

# The threshold swap keeps each cell's footprint, but the repair can still
# drop the detailed wires of a net that it changed (seen once on a slice
# layout, on a scan mux output). Nets that had wires before the ECO and have
# none after it are routed again by the detailed router, which leaves the
# rest of the routing as it is, and the layout stops if any stays open.

# Return the names of the signal nets of two or more pins that have no wire.
proc unwired_signal_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Route the nets that lost their wires since the list given was taken.
proc rewire_after_eco {unwired_before} {
  set lost {}
  foreach name [unwired_signal_nets] {
    if {[lsearch -exact $unwired_before $name] < 0} {
      lappend lost $name
    }
  }
  puts "ECO wiring: [llength $lost] net(s) lost their wires: [lrange $lost 0 9]"
  if {[llength $lost] == 0} {
    return
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
  set still {}
  foreach name [unwired_signal_nets] {
    if {[lsearch -exact $lost $name] >= 0} {
      lappend still $name
    }
  }
  if {[llength $still] > 0} {
    utl::error FLW 970 "ECO wiring: [llength $still] net(s) still without wires: [lrange $still 0 9]"
  }
  puts "ECO wiring: [llength $lost] net(s) routed again"
}
