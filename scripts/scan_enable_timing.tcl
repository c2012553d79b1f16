# Scan enable timing

set level $::env(SCAN_ENABLE_LEVEL)
set corner $::env(FLAT_CORNER)
set start_time [clock seconds]
puts "Scan enable: $level at the $corner corner"

# Return the seconds since the start, for the progress lines.
proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

# Read the routed layout of the level with its shift constraints: the top
# flat with its eight slices, or the slice alone.
if {$level eq "top"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  proc need_file {path what} {
    if {![file readable $path]} {
      puts "FAIL  no $what: $path"
      exit 1
    }
  }
  foreach lib $::env(FLAT_LIBS) {
    need_file $lib "library"
    read_liberty $lib
  }
  need_file $::env(SLICE_NETLIST) "slice netlist"
  read_verilog $::env(SLICE_NETLIST)
  link_design mpa_slice
  need_file $::env(SLICE_SPEF) "slice parasitics"
  read_spef $::env(SLICE_SPEF)
  set ::clock_tree_built 1
  foreach sdc $::env(FLAT_SDC) {
    need_file $sdc "constraints"
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL  the parasitic annotation report could not be read"
    exit 1
  }
  puts "Scan enable: slice read, $unannotated drivers without parasitics"
}

# Free the scan enable. Both modes hold it by case analysis, so the timer
# would otherwise carry no arrival on its tree. Its input delay stays as the
# shift constraints set it.
set port [get_ports -quiet scan_en]
if {$port eq ""} {
  puts "FAIL  no scan_en port"
  exit 1
}
unset_case_analysis $port

# The budget inside is the shift period less the 40% outside the port. A
# shorter period given for a trial moves both, so the margin is the timer's
# slack less 60% of the cut.
set sdc_period [get_property [get_clocks core_clk] period]
set period $sdc_period
if {[info exists ::env(SCAN_ENABLE_PERIOD_PS)] && $::env(SCAN_ENABLE_PERIOD_PS) ne ""} {
  set period $::env(SCAN_ENABLE_PERIOD_PS)
}
set inside [expr {0.6 * $period}]
set period_cut [expr {0.6 * ($sdc_period - $period)}]
puts [format "Scan enable: period %.0f ps, %.0f ps inside the port, design read in %s" $period $inside [elapsed]]

# Return the kind of endpoint that a pin of a scan enable's load is.
proc endpoint_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match ICG* $master] && $name eq "SE"} {
    return gate
  }
  if {[string match SDF* $master] && $name eq "SE"} {
    return flop
  }
  if {[string match DFF* $master] && $name eq "D"} {
    return mux
  }
  if {[string match DLL* $master] || [string match DHL* $master]} {
    return latch
  }
  return other
}
set kind_names {flop "scan flop SE" mux "scan multiplexer" gate "clock gate SE" latch "lockup latch" other "other endpoint"}

# every endpoint behind the scan enable, by kind
set endpoints [dict create]
set counts [dict create flop 0 mux 0 gate 0 latch 0 other 0]
foreach pin [get_fanout -from $port -endpoints_only -flat] {
  set kind [endpoint_kind $pin]
  dict set endpoints [get_full_name $pin] $kind
  dict incr counts $kind
}
puts "Scan enable: [dict size $endpoints] endpoints reached, [elapsed]"
foreach {kind label} $kind_names {
  puts [format "Scan enable: %7d %s" [dict get $counts $kind] $label]
}

# Return 1 if a tie-low cell drives a pin's net.
proc tied_low {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Every scan cell and clock gate must be among them: one that the scan
# enable does not reach would keep its function while the chain shifts. A
# spare scan flop, with its clock and scan enable tied low, is on no chain
# and is counted apart.
set failures 0
set unreached {}
set spares 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
  set name [get_full_name $cell]
  if {![dict exists $endpoints $name/SE]} {
    if {[tied_low [get_pins $name/SE]] && [tied_low [get_pins $name/CLK]]} {
      incr spares
    } else {
      lappend unreached $name/SE
    }
  }
}
puts "Scan enable: $spares spare scan flops with clock and scan enable tied low, left out"
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {![dict exists $endpoints [get_full_name $cell]/SE]} {
    lappend unreached [get_full_name $cell]/SE
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"] {
  if {![dict exists $endpoints [get_full_name $cell]/D]} {
    lappend unreached [get_full_name $cell]/D
  }
}
if {[llength $unreached] > 0} {
  puts "FAIL  [llength $unreached] scan cells or clock gates not reached by scan_en, such as [lrange $unreached 0 4]"
  incr failures
}

# The lockup latches take the chain on D and their clock on the enable, so
# the scan enable should reach no pin of any of them.
set latches [all_registers -level_sensitive -cells]
set fanout_pins [dict create]
foreach pin [get_fanout -from $port -flat] {
  dict set fanout_pins [get_full_name $pin] 1
}
set latch_pins 0
foreach latch $latches {
  foreach pin [get_pins -of_objects $latch -filter "direction == input"] {
    if {[dict exists $fanout_pins [get_full_name $pin]]} {
      puts "Scan enable: reaches lockup latch pin [get_full_name $pin]"
      incr latch_pins
    }
  }
}
if {$latch_pins == 0} {
  puts "Scan enable: reaches none of the [llength $latches] lockup latches, on D or on the enable"
}

# the worst path from the port into every endpoint
set ends [find_timing_paths -from $port -path_delay max -sort_by_slack \
  -group_path_count [expr {[dict size $endpoints] + 10}] -endpoint_path_count 1]
if {[llength $ends] == 0} {
  puts "FAIL  no timed path from scan_en"
  exit 1
}
set port_arrival [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
puts [format "Scan enable: port arrival %.1f ps, %d paths timed, %s" $port_arrival [llength $ends] [elapsed]]

# Check each endpoint. The margin is the timer's slack, which also counts
# the endpoint's clock latency against the mean that the port's delay
# starts from, and the clock uncertainty.
set timed [dict create]
set rows {}
set worst_by_kind [dict create]
foreach end $ends {
  set pin_name [get_full_name [get_property $end endpoint]]
  if {![dict exists $endpoints $pin_name]} {
    continue
  }
  if {[$end is_unconstrained] || [$end is_path_delay]} {
    continue
  }
  set kind [dict get $endpoints $pin_name]
  set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - $port_arrival}]
  set setup [sta::time_sta_ui [$end margin]]
  set margin [expr {[get_property $end slack] - $period_cut}]
  dict set timed $pin_name 1
  lappend rows [list $margin $arrival $setup $kind $pin_name]
  if {![dict exists $worst_by_kind $kind] || $margin < [lindex [dict get $worst_by_kind $kind] 0]} {
    dict set worst_by_kind $kind [list $margin $arrival $setup $pin_name]
  }
}

# Every endpoint reached must carry a setup check against its clock.
set untimed {}
dict for {pin_name kind} $endpoints {
  if {![dict exists $timed $pin_name]} {
    lappend untimed "$pin_name ($kind)"
  }
}
if {[llength $untimed] > 0} {
  puts "FAIL  [llength $untimed] endpoints of scan_en not timed, such as [lrange $untimed 0 4]"
  incr failures
}

# worst of each kind and worst overall
foreach {kind label} $kind_names {
  if {[dict exists $worst_by_kind $kind]} {
    lassign [dict get $worst_by_kind $kind] margin arrival setup pin_name
    puts [format "Scan enable: worst %s: arrival %.1f ps, setup %.1f ps, margin %.1f ps at %s" \
      $label $arrival $setup $margin $pin_name]
  }
}
set rows [lsort -real -index 0 $rows]
puts "Scan enable: the ten worst endpoints"
puts [format "Scan enable: %10s %10s %8s  %-16s %s" margin arrival setup kind endpoint]
foreach row [lrange $rows 0 9] {
  lassign $row margin arrival setup kind pin_name
  puts [format "Scan enable: %10.1f %10.1f %8.1f  %-16s %s" $margin $arrival $setup [dict get $kind_names $kind] $pin_name]
}
set failing 0
foreach row $rows {
  if {[lindex $row 0] < 0} {
    incr failing
  }
}
if {$failing > 0} {
  puts [format "FAIL  %d endpoints of scan_en miss the %.0f ps budget, the worst by %.1f ps" \
    $failing $inside [expr {-[lindex $rows 0 0]}]]
  incr failures
}
report_checks -from $port -path_delay max -fields {slew cap fanout} -digits 1

# verdict
if {$failures > 0} {
  exit 1
}
puts [format "PASS  scan_en reaches %d endpoints of the %s within the budget, worst margin %.1f ps" \
  [llength $rows] $level [lindex $rows 0 0]]
exit 0
