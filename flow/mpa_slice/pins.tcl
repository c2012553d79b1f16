# mpa_slice pin placement

# die edges
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $microns}]
set die_right [expr {double([$die xMax]) / $microns}]

# Return a bus's pins in bit order, for each name pattern in turn.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap port [get_ports $pattern] {get_name $port}]
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Put every pin on the spine edge, south in the slice's own frame: ingress
# over the west half, egress over the east half, and clock, reset, registers,
# events and scan in the middle.
set ingress [ports_in_order {in_data[*] in_desc[*] in_valid in_credit}]
set middle [ports_in_order {reg_req_* reg_rsp_* rst_n clk scan_en scan_in[*] scan_out[*] evt_credit evt_valid evt_data[*]}]
set egress [ports_in_order {out_credit out_valid out_desc[*] out_data[*]}]
set ordered [concat $ingress $middle $egress]

# check that the groups hold every port once
set all_ports [lsort [lmap port [get_ports *] {get_name $port}]]
if {[lsort $ordered] ne $all_ports} {
  utl::error FLW 901 "pin groups do not cover the ports of [$block getName] exactly once"
}

# Spread the pins evenly, 1 um in from each corner.
set edge_margin 1.0
set pin_count [llength $ordered]
set step [expr {($die_right - $die_left - 2 * $edge_margin) / ($pin_count - 1)}]
puts "Placing $pin_count pins on the spine edge, [format %.3f $step] um apart"

# Alternate the layers so that neighbours on one layer are two steps apart.
set index 0
foreach name $ordered {
  set x [expr {$die_left + $edge_margin + $index * $step}]
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M3 -location [list $x 0] -pin_size {0.018 0.216} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.216} -force_to_die_boundary
  }
  incr index
}

# report the spans of the groups
set first 0
foreach group {ingress middle egress} {
  set count [llength [set $group]]
  set west [expr {$die_left + $edge_margin + $first * $step}]
  set east [expr {$die_left + $edge_margin + ($first + $count - 1) * $step}]
  puts [format "  %-8s %4d pins from x = %7.2f to %7.2f um" $group $count $west $east]
  incr first $count
}
