# Core clock insertion and skew across both levels

# Insertion is the latest arrival of the rising edge, with the constraints'
# derates, from the PLL's clock pin to the clock pin of every register and
# SRAM of the top and of the eight slices. Skew is the spread of those
# arrivals over the whole chip. Both are held to the architecture's clock
# tree budgets at one corner in the functional mode.
source [file join [file dirname [info script]] flat_design.tcl]
set insertion_limit $::env(CLOCK_INSERTION_PS)
set skew_limit $::env(CLOCK_SKEW_PS)

# the core clock's source
set clock [get_clocks core_clk]
set source_pin [get_full_name [get_property $clock sources]]
puts "Clock insertion: core_clk from $source_pin"

# Registers and SRAMs on the core clock; clock gates are part of the tree.
set sinks {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  lappend sinks $pin
}
if {[llength $sinks] == 0} {
  puts "FAIL  no register on core_clk"
  exit 1
}

# arrival at each sink, grouped by level
set arrivals {}
set groups [dict create]
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival > 1e6} {
    puts "FAIL  no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
  set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAM" : "register"}]
  dict lappend groups "$level $kind" [list $arrival $name]
  lappend arrivals [list $arrival $name]
}

# Report the spread of a group of arrivals.
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  list [llength $sorted] [lindex $sorted 0] [lindex $sorted end]
}

# per level and kind
foreach key [lsort [dict keys $groups]] {
  lassign [spread [dict get $groups $key]] count early late
  puts [format "  %-18s %6d pins  %6.1f to %6.1f ps" $key $count [lindex $early 0] [lindex $late 0]]
}

# whole chip
lassign [spread $arrivals] count early late
set insertion [lindex $late 0]
set skew [expr {[lindex $late 0] - [lindex $early 0]}]
puts [format "Clock insertion: %s at the %s corner, %d sinks, %.1f to %.1f ps" $mode $corner $count [lindex $early 0] $insertion]
puts "  earliest [lindex $early 1]"
puts "  latest   [lindex $late 1]"
puts [format "Clock insertion: %.1f ps (at most %s), skew %.1f ps (at most %s)" $insertion $insertion_limit $skew $skew_limit]

# verdict
set failed 0
if {$insertion > $insertion_limit} {
  puts [format "FAIL  insertion %.1f ps over %s ps at the %s corner" $insertion $insertion_limit $corner]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "FAIL  skew %.1f ps over %s ps at the %s corner" $skew $skew_limit $corner]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS  clock insertion and skew at the $corner corner"
exit 0
