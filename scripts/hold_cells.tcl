# Hold delay cells by where they sit

# Times one level alone in the functional mode at the corner whose libraries
# are given, with its final netlist and parasitics and, at the top, the
# slice's and the PLL's timing models. Each chain of hold delay cells (cells named hold*) is
# followed down through buffers to the pins it feeds. The chain is put in a
# class by its source and its pins, and the worst hold path through it gives
# the clock arrival at launch and at capture, the delay that the chain adds
# and the slack that is left.
set level $::env(HOLD_LEVEL)
set out_file $::env(HOLD_TABLE)
set detail_file $::env(HOLD_DETAIL)

proc need_file {path what} {
  if {![file readable $path]} {
    puts "FAIL  no $what: $path"
    exit 1
  }
}

# libraries, netlist, parasitics and constraints
foreach lib $::env(HOLD_LIBS) {
  need_file $lib "library"
  read_liberty $lib
}
need_file $::env(HOLD_NETLIST) "netlist"
need_file $::env(HOLD_SPEF) "parasitics"
read_verilog $::env(HOLD_NETLIST)
link_design $level
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
  need_file $sdc "constraints"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Return whether a cell only passes its input on: a buffer or delay cell.
proc is_buffer {cell} {
  return [regexp {^(BUF|HB)} [get_property $cell ref_name]]
}

# Return the output pin of a single-output cell.
proc output_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

# Return the driver of a pin's net: an output pin or an input port.
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} {
    return [lindex $driver 0]
  }
  return [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
}

# Return the load pins and output ports of a pin's net.
proc net_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

# Describe a pin for the class: its cell kind and pin name.
proc pin_kind {pin} {
  if {[sta::object_type $pin] eq "Port"} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {$ref eq "mpa_slice"} {
    return slice
  }
  if {[string match fakeram* $ref]} {
    return sram
  }
  if {[string match core_pll* $ref]} {
    return pll
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $ref]} {
    return "register:$name"
  }
  return logic
}

# chains: head cell, hold cells, end pins
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] == 0} {
  puts "FAIL  no hold cells found in $level"
  exit 1
}
set seen [dict create]
set chains {}
foreach cell $hold_cells {
  if {[dict exists $seen [get_full_name $cell]]} {
    continue
  }
  # climb through buffers to the chain's head
  set head $cell
  while 1 {
    set input [lindex [get_pins -of_objects $head -filter "direction == input"] 0]
    set driver [net_driver $input]
    if {$driver ne "" && [sta::object_type $driver] eq "Pin" && [is_buffer [get_cells -of_objects $driver]]} {
      set head [get_cells -of_objects $driver]
    } else {
      break
    }
  }
  set source [expr {$driver eq "" ? "none" : [pin_kind $driver]}]
  # walk down through buffers to the end pins
  set stack [list $head]
  set count 0
  set ends {}
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    if {[string match hold* [get_full_name $current]]} {
      incr count
      dict set seen [get_full_name $current] 1
    }
    foreach load [net_loads [output_pin $current]] {
      if {[sta::object_type $load] eq "Pin" && [is_buffer [get_cells -of_objects $load]]} {
        lappend stack [get_cells -of_objects $load]
      } else {
        lappend ends $load
      }
    }
  }
  lappend chains [list $source $count $ends]
}

# Return the class of a chain from its source and its end pins.
proc chain_class {source ends} {
  set kinds [lsort -unique [lmap pin $ends {pin_kind $pin}]]
  if {"slice" in $kinds} {
    return slice_inputs
  }
  if {"sram" in $kinds} {
    return sram_inputs
  }
  if {$source eq "port"} {
    return input_ports
  }
  if {"register:SI" in $kinds} {
    return scan_hops
  }
  if {$source eq "slice"} {
    return slice_outputs
  }
  if {"port" in $kinds} {
    return output_ports
  }
  return register_paths
}

puts "Hold cells: [llength $chains] chains found"

# worst hold path through each chain's end pins
proc clock_arrival {pin edge} {
  set arrival [get_property $pin arrival_${edge}_rise]
  return [expr {$arrival eq "" ? "nan" : $arrival}]
}
set classes {input_ports slice_inputs slice_outputs sram_inputs scan_hops output_ports register_paths crossings}
foreach class $classes {
  foreach field {chains cells launch capture delay slack timed} {
    set total($class,$field) 0
  }
}
set detail [open $detail_file w]
puts $detail "class\thold_cells\tendpoint\tlaunch_ps\tcapture_ps\thold_delay_ps\tslack_ps"
set done 0
foreach chain $chains {
  lassign $chain source count ends
  set class [chain_class $source $ends]
  if {[incr done] % 500 == 0} {
    puts "Hold cells: $done of [llength $chains] chains timed"
  }
  # One search for all the ends: the timer frees the paths of a search at
  # the next one.
  set worst [lindex [find_timing_paths -path_delay min -through $ends] 0]
  incr total($class,chains)
  incr total($class,cells) $count
  if {$worst eq ""} {
    puts $detail "$class\t$count\t[get_full_name [lindex $ends 0]]\t-\t-\t-\tuntimed"
    continue
  }
  # Read all of the path before asking for any arrival, which may start a
  # new search.
  set launch_clock [get_property $worst startpoint_clock]
  set capture_clock [get_property $worst endpoint_clock]
  set launch_clock [expr {$launch_clock eq "" ? "" : [get_full_name $launch_clock]}]
  set capture_clock [expr {$capture_clock eq "" ? "" : [get_full_name $capture_clock]}]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set start [get_property $worst startpoint]
  set capture_pin [get_property $worst endpoint_clock_pin]
  set delay 0.0
  set previous ""
  set first ""
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} {
      set first $arrival
    }
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"
        && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }

  # a path between two clocks is a crossing, whatever its place
  if {$launch_clock ne "" && $capture_clock ne "" && $launch_clock ne $capture_clock} {
    incr total($class,chains) -1
    incr total($class,cells) -$count
    set class crossings
    incr total($class,chains)
    incr total($class,cells) $count
  }

  # launch: the clock at the first register, or the port's reference
  set launch $first
  if {![$start is_top_level_port]} {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
    if {$clock_pin ne ""} {
      set launch [clock_arrival [lindex $clock_pin 0] min]
    }
  }
  set capture [expr {$capture_pin eq "" ? "nan" : [clock_arrival $capture_pin max]}]
  puts $detail [format "%s\t%d\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $class $count $endpoint $launch $capture $delay $slack]
  incr total($class,timed)
  foreach field {launch capture delay slack} value [list $launch $capture $delay $slack] {
    if {$value ne "nan"} {
      set total($class,$field) [expr {$total($class,$field) + $value}]
    }
  }
}
close $detail

# the table: means over the timed chains of each class
set out [open $out_file w]
puts $out [format "%-15s %7s %7s %10s %11s %9s %9s" class chains cells launch_ps capture_ps delay_ps slack_ps]
set all_cells 0
foreach class $classes {
  set timed $total($class,timed)
  incr all_cells $total($class,cells)
  if {$timed == 0} {
    puts $out [format "%-15s %7d %7d %10s %11s %9s %9s" $class $total($class,chains) $total($class,cells) - - - -]
    continue
  }
  puts $out [format "%-15s %7d %7d %10.1f %11.1f %9.1f %9.1f" $class $total($class,chains) $total($class,cells) \
    [expr {$total($class,launch) / $timed}] [expr {$total($class,capture) / $timed}] \
    [expr {$total($class,delay) / $timed}] [expr {$total($class,slack) / $timed}]]
}
close $out
puts "Hold cells: $all_cells in [llength $chains] chains, table $out_file"
if {$all_cells != [llength $hold_cells]} {
  puts "FAIL  [llength $hold_cells] hold cells, but $all_cells in chains"
  exit 1
}
