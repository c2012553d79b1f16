# Constraint coverage of a placed level

# level, mode, placed layout, its LEFs and slow libraries
set level $::env(CHECK_LEVEL)
set sdc_file $::env(CHECK_SDC)
set failures 0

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
puts "Checking the constraints of $level in [file tail $::env(CHECK_DEF)] against [file tail $sdc_file]"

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

# Look for unconstrained endpoints, unclocked registers and loops. The
# check prints nothing when the constraints are complete.
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set setup_lines [regexp -all -inline -line {^.*\S.*$} $setup_messages]
if {[llength $setup_lines] > 0} {
  puts "  FAIL  the timing set-up is incomplete"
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
  puts "  pass  every endpoint is constrained and every register clocked"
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
