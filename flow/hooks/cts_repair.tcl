# Timing repair after the clock tree

source $::env(PROJECT_DIR)/flow/hooks/clock_repeaters.tcl

# Return 1 if a clock net is reached from the root net through buffers alone,
# so that no clock gate stands on its way.
proc ungated_clock_net {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Return the clock's arrival at a pin at the slow corner, midway between its
# early and late values, as the port budgets count it.
proc slow_clock_arrival {pin_name} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 [get_pins $pin_name]
  }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 941 "no clock arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

# SRAM clocks on the register tree
# Each SRAM clock pin gets a buffer of its own beside it, a copy of the
# nearest leaf buffer of the ungated register tree. The pins lie at the far
# corners of the SRAMs, some 55 to 110 um from any leaf, so the buffer is fed
# from the net, on the way from the root to that leaf, that brings the SRAM's
# clock nearest to the clock of that leaf's registers.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set leaf_buffers {}
set added 0
foreach {pin_name entry_name root_name} $::sram_clock_pins {
  set root [$block findNet $root_name]

  # the leaf buffers: they drive register clock pins, behind no clock gate
  if {[llength $leaf_buffers] == 0} {
    foreach net [$block getNets] {
      set driver [clock_net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set register ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
          set register $iterm
        }
      }
      if {$register ne "" && [ungated_clock_net $net $root]} {
        lappend leaf_buffers [list [$driver getInst] $register]
      }
    }
  }

  # the nearest leaf buffer to the pin
  set iterm [$block findITerm $pin_name]
  set clock_entry [$block findITerm $entry_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach entry $leaf_buffers {
    lassign $entry buffer register
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_register $register
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 940 "no register clock tree for $pin_name"
  }

  # A copy of it beside the pin, outside the SRAM. An SRAM's clock gate
  # goes there first, in a size that drives the SRAM's 25 fF clock pin: the
  # smallest gate took 168 ps and a 384 ps transition to do it at SS. The
  # buffer then stands beside the gate. The legaliser later moves both clear.
  set sram_box [[$iterm getInst] getBBox]
  set outward [expr {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? -1 : 1}]
  set x [expr {$pin_x + $outward * round(3.0 * $microns)}]
  set y $pin_y
  if {$clock_entry ne $iterm} {
    set gate [$clock_entry getInst]
    $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set x [expr {$x + $outward * round(2.0 * $microns)}]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$added"]
  set net [odb::dbNet_create $block "sram_clock_$added"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_entry connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Try the nets from the leaf up, four at most, and keep the one whose
  # arrival at the SRAM comes nearest to that at the leaf's registers.
  set target [slow_clock_arrival "[[$nearest_register getInst] getName]/CLK"]
  set feed [[$nearest findITerm A] getNet]
  set best ""
  for {set level 1} {$level <= 4 && $feed ne "NULL"} {incr level} {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [slow_clock_arrival $pin_name]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $feed
      set best_arrival $arrival
      set best_level $level
    }
    [$buffer findITerm A] disconnect
    set driver [clock_net_driver $feed]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $best
  puts [format "Clock tree: %s from a %s fed %d level(s) above the leaf %s, %.1f um away: %.1f ps against %.1f ps" \
    $pin_name [[$nearest getMaster] getName] [expr {$best_level - 1}] [$nearest getName] \
    [expr {double($nearest_distance) / $microns}] $best_arrival $target]
  incr added
}
estimate_parasitics -placement

# scan chains in clock-leaf order
source $::env(SCAN_REORDER_TCL)

# Read the constraints again: port delays count from the mean clock arrival
# at the registers, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# long clock wires
repeat_long_clock_wires $::env(CLOCK_REPEAT_SLEW_PS)

# SRAM hold margin
# The SRAM views are typical only, so the SRAMs' inputs get 15 ps more hold
# margin than the rest.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] > 0} {
  set_clock_uncertainty -hold 25 [get_pins -of_objects $srams -filter "is_clock == 1"]
}

# Repair setup and legalise. Hold is repaired once, at global route, where
# the wires are known: repairing it here too cost some 450 more buffers.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# threshold share
set slvt_cells [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
set all_cells [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]]
puts [format "SLVT cells %d of %d (%.1f%%, at most 35%%)" $slvt_cells $all_cells [expr {100.0 * $slvt_cells / max(1, $all_cells)}]]
