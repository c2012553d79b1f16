# SLVT share per level and clock-tree slew

# Counts the super-low-threshold cells of the top's own logic and of one
# slice in the final netlists, each at most the specification's share, and
# checks the transition at every pin of the clock trees of both levels, flat
# with their parasitics, in one mode at one corner against the limit given
# for that corner.
source [file join [file dirname [info script]] flat_design.tcl]
set share_limit $::env(SLVT_SHARE_PCT)
set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set failed 0

# SLVT share
# Cells without a function, taps and fillers, are left out of the count.
set counts [dict create top,all 0 top,slvt 0 slice,all 0 slice,slvt 0]
set first_slice [lindex $slices 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set name [get_full_name $cell]
  if {[string first / $name] < 0} {
    set level top
  } elseif {[string first $first_slice/ $name] == 0} {
    set level slice
  } else {
    continue
  }
  dict incr counts $level,all
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts $level,slvt
  }
}
foreach level {top slice} {
  set all [dict get $counts $level,all]
  set slvt [dict get $counts $level,slvt]
  if {$all == 0} {
    puts "FAIL  no cells counted for the $level"
    exit 1
  }
  set share [expr {100.0 * $slvt / $all}]
  puts [format "SLVT share: %-5s %6d of %6d cells, %.1f%% (at most %s%%)" $level $slvt $all $share $share_limit]
  if {$share > $share_limit} {
    puts [format "FAIL  SLVT share of the %s %.1f%% over %s%%" $level $share $share_limit]
    set failed 1
  }
}

# clock-tree pins
# Every pin from each clock's source through its buffers, inverters and
# gates to the register and SRAM clock pins, into the slices through their
# clock ports, whose inner nets carry the ports' names.
set visited [dict create]
set worst 0.0
set worst_pin ""
set pin_count 0

# Take a pin's transition into the worst.
proc note_slew {pin} {
  global worst worst_pin pin_count
  incr pin_count
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set pending {}
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  set source_pin [get_pins -quiet $source]
  lappend pending [expr {[llength $source_pin] ? [get_nets -of_objects $source_pin] : [get_nets $source]}]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    note_slew $load
    if {[get_property $load is_hierarchical]} {
      lappend pending {*}[get_nets -quiet [get_full_name $load]]
      continue
    }
    # go on through the tree's cells, not into registers or blocks
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|ICG|CKINV)} [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          note_slew $output
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
}
if {$pin_count == 0} {
  puts "FAIL  no clock-tree pin found"
  exit 1
}
puts [format "Clock slew: %s %s worst %.1f ps at %s over %d pins (limit %s)" $mode $corner $worst $worst_pin $pin_count $slew_limit]
if {$slew_limit ne "none" && $worst > $slew_limit} {
  puts [format "FAIL  clock slew %.1f ps over %s ps at %s" $worst $slew_limit $worst_pin]
  set failed 1
}

# verdict
if {$failed} {
  exit 1
}
puts "PASS  SLVT share and clock slew in $mode mode at the $corner corner"
exit 0
