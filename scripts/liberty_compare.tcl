# Timing model against the level's own timing

# A sample of the ports is timed twice with zero port delays: once on the
# routed netlist with its parasitics and the model's constraints (the timer
# step), once on the model alone with ideal clocks (the model step). For an
# input the setup and hold constraints are compared, for an output the
# latest and earliest clock-to-output times. The sample takes every bus's
# first and last bit and every single-bit port but the clocks.
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(COMPARE_STEP)
set table $::env(COMPARE_TABLE)
set sdc_path $::env(HANDOFF_SDC)

proc need_file {path what} {
  if {![file readable $path]} {
    puts "FAIL  no $what: $path"
    exit 1
  }
}

# Read the hand-off constraints as lines, and the clock of each port's
# delays, the clocks that have a port as source and the output loads.
need_file $sdc_path "constraints"
set sdc_file [open $sdc_path]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set port_clock [dict create]
set clock_period [dict create]
set clock_port [dict create]
set kept_lines {}
set constant_ports {}
foreach line $sdc_lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> direction clock port]} {
    dict set port_clock $port $clock
    continue
  }
  if {[regexp {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock period port]} {
    dict set clock_period $clock $period
    dict set clock_port $clock $port
  } elseif {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
    dict set clock_period $clock $period
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> port]} {
    lappend constant_ports $port
  }
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  lappend kept_lines $line
}
puts "Liberty comparison: $level, $mode mode at the $corner corner, [dict size $port_clock] ports with delays in $sdc_path"

# Return the sample: each bus's first and last bit and every single-bit port.
proc sample_ports {names} {
  set buses [dict create]
  set sample {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      lappend sample $name
    }
  }
  dict for {base indices} $buses {
    set sorted [lsort -integer $indices]
    lappend sample "$base\[[lindex $sorted 0]\]"
    if {[llength $sorted] > 1} {
      lappend sample "$base\[[lindex $sorted end]\]"
    }
  }
  return [lsort $sample]
}

# Set zero delays on the sample against each port's own clock.
proc zero_port_delays {sample port_clock clock_names} {
  foreach name $sample {
    if {![dict exists $port_clock $name]} continue
    set clock [dict get $port_clock $name]
    if {$clock ni $clock_names} continue
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Measure each port of the sample: setup and hold constraint of an input,
# latest and earliest clock-to-output of an output. Empty where no path.
proc measure {name port_clock clock_period} {
  if {![dict exists $port_clock $name]} {
    return {}
  }
  set period [dict get $clock_period [dict get $port_clock $name]]
  set port [get_ports $name]
  set pin [sta::get_port_pin $port]
  if {[get_property $port direction] eq "input"} {
    # A port that reaches no check reads a slack of zero, not an open one.
    if {![llength [find_timing_paths -from $port -path_delay min_max]]} {
      return {}
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "" || $hold eq "" || abs($setup) > 1e20 || abs($hold) > 1e20} {
      return {}
    }
    return [list setup [expr {$period - $setup}] hold [expr {-$hold}]]
  }
  set late {}
  set early {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {$value ne "" && abs($value) < 1e20} { lappend late $value }
    set value [get_property $pin arrival_min_$edge]
    if {$value ne "" && abs($value) < 1e20} { lappend early $value }
  }
  if {![llength $late] || ![llength $early]} {
    return {}
  }
  return [list late [tcl::mathfunc::max {*}$late] early [tcl::mathfunc::min {*}$early]]
}

# timer step: the routed netlist, its parasitics and the constraints
# without port delays or driving cells
if {$step eq "timer"} {
  source [file join [file dirname [info script]] handoff_design.tcl]
  set timer_sdc [file rootname $table]_timer.sdc
  set timer_file [open $timer_sdc w]
  puts $timer_file [join $kept_lines "\n"]
  close $timer_file
  read_sdc $timer_sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # sample the ports, the clocks' own ports left out
  set clock_ports [dict values $clock_port]
  set names [lmap port [get_ports *] {get_full_name $port}]
  # A port whose clock starts inside the level (the top's core clock, at the
  # PLL's output) has no clock pin that a model's arc could refer to.
  set sample {}
  set inner_clock {}
  foreach name [sample_ports $names] {
    if {$name in $constant_ports} {
      puts "Liberty comparison: $name is held constant in this mode and left out"
    } elseif {[dict exists $port_clock $name] && ![dict exists $clock_port [dict get $port_clock $name]]} {
      lappend inner_clock $name
    } elseif {$name ni $clock_ports} {
      lappend sample $name
    }
  }
  if {[llength $inner_clock]} {
    puts "Liberty comparison: [llength $inner_clock] sampled ports are timed against a clock made inside the level and left out: [join $inner_clock { }]"
  }
  zero_port_delays $sample $port_clock [lmap clock [all_clocks] {get_name $clock}]

  # one line a port and quantity
  set table_file [open $table w]
  foreach name $sample {
    set values [measure $name $port_clock $clock_period]
    if {![llength $values]} {
      puts $table_file "$name none"
      continue
    }
    dict for {quantity value} $values {
      puts $table_file [format "%s %s %.4f" $name $quantity $value]
    }
  }
  close $table_file
  puts "Liberty comparison: [llength $sample] ports timed, table $table"
  exit 0
}

# model step: the timing model in a wrapper with the netlist's ports, ideal
# clocks and the same loads
need_file $::env(HANDOFF_MODEL) "timing model"
need_file $::env(HANDOFF_NETLIST) "netlist"
need_file $table "table of the timer step"
read_liberty $::env(HANDOFF_MODEL)

# copy the port declarations of the level's netlist into the wrapper
set netlist_file [open $::env(HANDOFF_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $netlist]
set port_names {}
set wrapper_lines {}
set connections {}
foreach {whole direction range name} $declarations {
  lappend port_names $name
  lappend wrapper_lines "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
if {![llength $port_names]} {
  puts "FAIL  no port declarations found in $::env(HANDOFF_NETLIST)"
  exit 1
}
set wrapper [file rootname $table]_model.v
set wrapper_file [open $wrapper w]
puts $wrapper_file "module ${level}_model ([join $port_names {, }]);"
puts $wrapper_file [join $wrapper_lines "\n"]
puts $wrapper_file "  $level u_model ([join $connections {, }]);"
puts $wrapper_file "endmodule"
close $wrapper_file
read_verilog $wrapper
link_design ${level}_model

# Clocks at their ports, propagated, so that the model's clock tree arcs
# give the latency to its registers, and the loads of the constraints.
dict for {clock port} $clock_port {
  create_clock -name $clock -period [dict get $clock_period $clock] [get_ports $port]
}
set_propagated_clock [all_clocks]
foreach line $kept_lines {
  if {[string match "set_load *" $line]} {
    eval $line
  }
}

# The level's global derates apply to the model's delays, as they do where
# the model is instantiated; its SRAM derates are inside the model.
foreach line $kept_lines {
  if {[regexp {^set_timing_derate -(early|late) \S+$} $line]} {
    puts "Liberty comparison: model read with $line"
    eval $line
  }
}

# time the same ports
set timer_values [dict create]
set sample {}
set table_file [open $table]
foreach line [split [string trim [read $table_file]] "\n"] {
  set name [lindex $line 0]
  if {$name ni $sample} { lappend sample $name }
  if {[lindex $line 1] ne "none"} {
    dict set timer_values $name [lindex $line 1] [lindex $line 2]
  }
}
close $table_file
zero_port_delays $sample $port_clock [lmap clock [all_clocks] {get_name $clock}]

# Compare within 2% of the timer's figure. Below 50 ps the tolerance stays
# at 1 ps, so a hold constraint near zero is not held to a fraction of a ps.
set compared 0
set failed 0
set no_path {}
foreach name $sample {
  set model_values [measure $name $port_clock $clock_period]
  set timer_has [dict exists $timer_values $name]
  if {!$timer_has && ![llength $model_values]} {
    lappend no_path $name
    continue
  }
  if {!$timer_has || ![llength $model_values]} {
    puts [format "  %-28s FAIL  timed in %s only" $name [expr {$timer_has ? "the netlist" : "the model"}]]
    incr failed
    continue
  }
  dict for {quantity timer_value} [dict get $timer_values $name] {
    set model_value [dict get $model_values $quantity]
    set gap [expr {$model_value - $timer_value}]
    set allowed [expr {max(0.02 * abs($timer_value), 1.0)}]
    set verdict [expr {abs($gap) <= $allowed ? "pass" : "FAIL"}]
    puts [format "  %-28s %-5s timer %9.2f ps  model %9.2f ps  gap %7.2f ps (%5.2f%%)  %s" \
      $name $quantity $timer_value $model_value $gap [expr {abs($timer_value) > 0 ? 100.0 * $gap / abs($timer_value) : 0}] $verdict]
    incr compared
    if {$verdict ne "pass"} {
      incr failed
    }
  }
}
if {[llength $no_path]} {
  puts "Liberty comparison: no path in the netlist nor the model for [llength $no_path] sampled ports: [join $no_path { }]"
}
puts "Liberty comparison: $compared arcs compared, $failed failed"
if {$failed || !$compared} {
  puts "FAIL  the $mode $corner model of $level differs from its timing"
  exit 1
}
puts "PASS  the $mode $corner model of $level within 2% of its timing"
exit 0
