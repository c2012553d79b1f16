# Constraint coverage of a placed level

# level, mode, placed layout, its LEFs and slow libraries
set level $::env(CHECK_LEVEL)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "none"}]
set sdc_file $::env(CHECK_SDC)
set failures 0
if {$mode ni {func shift}} {
  puts "  FAIL  mode $mode given, func or shift wanted"
  exit 1
}

# read the layout and the libraries
if {[llength $::env(CHECK_LIBS)] == 0} {
  puts "  FAIL  no timing library given"
  exit 1
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_def $::env(CHECK_DEF)
puts "Checking the constraints of $level in [file tail $::env(CHECK_DEF)] against [file tail $sdc_file] ($mode mode)"

# Read the mode's constraints. Every warning counts, because a name that
# matches nothing is only a warning to the reader.
if {[catch {tee -variable sdc_messages -quiet [list read_sdc $sdc_file]} message]} {
  puts "  FAIL  $sdc_file cannot be read: $message"
  exit 1
}
set sdc_warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  puts "  FAIL  [llength $sdc_warnings] messages while reading the constraints"
  foreach line [lrange $sdc_warnings 0 19] {
    puts "        $line"
  }
  incr failures
} else {
  puts "  pass  every name in the constraints matches an object"
}

# Look for unclocked registers, loops and clock faults. The check prints
# nothing when the clocks are complete.
tee -variable setup_messages -quiet {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}
set setup_lines [regexp -all -inline -line {^.*\S.*$} $setup_messages]
if {[llength $setup_lines] > 0} {
  puts "  FAIL  the clocks are incomplete"
  set listed 0
  foreach line $setup_lines {
    if {![string match " *" $line]} {
      puts "        $line"
      set listed 0
    } elseif {[incr listed] <= 5} {
      puts "        $line"
    }
  }
  incr failures
} else {
  puts "  pass  every register clocked, no loop"
}

# Return the gate that drives a net through buffers and inverters, or nothing.
proc gating_cell {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL"} {
        set gate [gating_cell $input]
      }
    }
  }
  set gate_of_net($net) $gate
  return $gate
}

# Return 1 when a register's clock comes through a clock gate.
proc gated_register {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  expr {[gating_cell [$clock getNet]] ne ""}
}

# Return 1 when an endpoint is a register behind a clock gate, or is
# reached only from such registers.
proc gated_endpoint {name} {
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 1} {
    if {[gated_register [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]]} {
      return 1
    }
  } else {
    set endpoint [get_ports -quiet $name]
    if {[llength $endpoint] != 1} {
      return 0
    }
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    if {[get_property $start is_port]} {
      return 0
    }
    if {![gated_register [sta::sta_to_db_inst [get_cells -of_objects $start]]]} {
      return 0
    }
  }
  return 1
}

# Look for unconstrained endpoints. The check prints nothing when every
# endpoint is timed, else a count and one endpoint to a line.
tee -variable endpoint_messages -quiet {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set unparsed {}
set counted 0
foreach line [regexp -all -inline -line {^.*\S.*$} $endpoint_messages] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend unconstrained $name
  } elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> counted]} {
    lappend unparsed $line
  }
}
if {$counted != [llength $unconstrained]} {
  lappend unparsed "$counted unconstrained endpoints counted, [llength $unconstrained] listed"
}
if {[llength $unparsed] > 0} {
  puts "  FAIL  [llength $unparsed] lines of the endpoint check not understood, such as: [lindex $unparsed 0]"
  incr failures
} elseif {$mode eq "func"} {
  if {[llength $unconstrained] > 0} {
    puts "  FAIL  [llength $unconstrained] endpoints unconstrained, such as [lrange $unconstrained 0 4]"
    incr failures
  } else {
    puts "  pass  every endpoint is constrained"
  }
} else {
  # With scan_en held at 1 the clock gates' test enables are 1, and the
  # timer then passes no clock edge through a gate. The registers behind the
  # gates, and the endpoints that only they reach, show as unconstrained.
  # The sign-off times them in this mode, so they are only counted here; any
  # other unconstrained endpoint fails.
  set gated 0
  set ungated {}
  foreach name $unconstrained {
    if {[gated_endpoint $name]} {
      incr gated
    } else {
      lappend ungated $name
    }
  }
  puts "  note  $gated endpoints behind clock gates have no clock edge with scan_en held at 1"
  if {[llength $ungated] > 0} {
    puts "  FAIL  [llength $ungated] endpoints unconstrained and not behind a clock gate, such as [lrange $ungated 0 4]"
    incr failures
  } else {
    puts "  pass  every endpoint that no clock gate holds is constrained"
  }
}

# Count the timed endpoints, so that an empty design cannot pass.
set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  puts "  FAIL  no endpoint is timed"
  incr failures
} else {
  puts "  pass  $endpoints endpoints timed"
}

if {$failures > 0} {
  puts "Constraint check of $level ([file tail $sdc_file]): $failures failed"
  exit 1
}
puts "Constraint check of $level ([file tail $sdc_file]): passed"
