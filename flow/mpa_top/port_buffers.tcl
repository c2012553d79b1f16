# mpa_top port buffers after routing repair

# Every port that switches drives, or is driven by, a buffer of its own.
# Timing repair after the tree and after global routing removes some of the
# buffers that placement put on the ports, which leaves the port wired
# straight to logic. Put a buffer back on each such port, beside the logic
# nearest the pin, then legalise it and route the changed nets.
set block [ord::get_db_block]
set port_buffer_cell BUFx4f_ASAP7_75t_R

# the clock sources, whose ports feed the trees as they are
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Return whether an instance is a plain buffer.
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Return the ports whose net reaches logic without a buffer of its own: an
# input whose net has a load other than one buffer, or an output driven by
# no buffer or by one that drives other pins too. Clock ports feed their
# trees as they are.
proc unbuffered_ports {block clock_ports} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    # leave out unread inputs and tied outputs, which never switch
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -regexp [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] {^TIE}] >= 0} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} {
        lappend found $bterm
      }
    } elseif {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} {
      lappend found $bterm
    }
  }
  return $found
}

set missing [unbuffered_ports $block $clock_ports]
puts "Port buffers: [llength $missing] ports without a buffer of their own after repair"
global_route -start_incremental
set index 0
foreach bterm $missing {
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # place the buffer at the logic nearest the pin
  set nearest {}
  set distance {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set away [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance eq "" || $away < $distance} {
      set nearest [list $x $y]
      set distance $away
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([lindex $nearest 0]) / $dbu}] [expr {double([lindex $nearest 1]) / $dbu}]]
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -location $location \
      -buffer_name port_input$index -net_name port_input${index}_net
  } else {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -location $location \
      -buffer_name port_output$index -net_name port_output${index}_net
  }
  puts "  $name: port_[expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]$index at $location"
  incr index
}
detailed_placement
global_route -end_incremental
set left [unbuffered_ports $block $clock_ports]
if {[llength $left] > 0} {
  utl::error FLW 940 "Port buffers: [llength $left] ports still without a buffer, such as [[lindex $left 0] getName]"
}
