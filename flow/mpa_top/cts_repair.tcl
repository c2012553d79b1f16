# mpa_top station delays and timing repair after the clock tree

# scan chains in clock-leaf order
source $::env(SCAN_REORDER_TCL)

# Read the constraints again: port delays count from the mean clock arrival
# at the registers, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Nets that case analysis holds constant get no slew repair, but sign-off
# holds them to the slew limit too: test_mode crosses the die to every
# column's reset selection gate. Repair the design's slew and load with the
# test and scan inputs free, then read the constraints again.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the slice's clock insertion from its slow timing view, in ps. A
# view written before the slice has its tree gives none.
proc slice_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {pin\("?clk"?\).*?max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
    utl::error FLW 960 "no clock insertion for pin clk in $liberty"
  }
  return $insertion
}

# Return the register and gate clock pins under a clock net, through the
# tree's buffers, inverters and gates.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

# Return the mean latest arrival over some pins, in ps.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Add a delay buffer in front of an input pin, beside its cell. The net
# that feeds it belongs to the trunk, which is freed for the edit.
proc add_delay_buffer {input cell name} {
  set block [ord::get_db_block]
  set feed [$input getNet]
  set owner [$input getInst]
  set kept [$owner isDoNotTouch]
  unset_dont_touch [get_nets [$feed getName]]
  $owner setDoNotTouch 0
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set delayed [odb::dbNet_create $block ${name}_clock]
  $delayed setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delayed
  $input connect $delayed
  $delay setLocation {*}[[$input getInst] getLocation]
  $delay setPlacementStatus PLACED
  set_dont_touch [get_nets [$feed getName]]
  $owner setDoNotTouch $kept
  estimate_parasitics -placement
}

# Remove the delay buffer in front of an input pin.
proc remove_delay_buffer {input} {
  set delayed [$input getNet]
  set delay [[lindex [lmap iterm [$delayed getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set feed [[$delay findITerm A] getNet]
  set owner [$input getInst]
  set kept [$owner isDoNotTouch]
  unset_dont_touch [get_nets [$feed getName]]
  $owner setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
  $input connect $feed
  set_dont_touch [get_nets [$feed getName]]
  $owner setDoNotTouch $kept
  estimate_parasitics -placement
}

# The slices' registers are clocked the slice's insertion after their clock
# pin. Until the slice's views carry a tree, the 230 ps of the architecture's
# clock tree budget stands in, counted from the input of each slice's clock
# buffer, since the unbuffered clock net of such a view loads that buffer far
# beyond a real tree's pin.
set insertion [slice_insertion $::env(SLICE_SLOW_LIB)]
if {$insertion == 0} {
  set insertion $::env(CLOCK_SLICE_INSERTION_PS)
  set slice_reference A
  puts "Clock tree: the slice's view has no clock insertion; the architecture's $insertion ps stands in"
} else {
  set slice_reference clk
  puts "Clock tree: the slice's clock insertion is $insertion ps"
}

# Column delays
# In each column the side whose registers are clocked earlier, stations or
# slices, gets delay buffers in front of its branch from the tap while that
# brings the mean arrivals of the two sides closer.
for {set column 0} {$column < 4} {incr column} {
  set registers [clock_sinks [$block findNet clock_stations$column]]
  set station_inputs [list [[$block findInst clock_stations${column}_root] findITerm A]]
  set slice_inputs {}
  set slice_pins {}
  foreach slice [list $column [expr {$column + 4}]] {
    lappend slice_inputs [[$block findInst clock_slice$slice] findITerm A]
    lappend slice_pins [expr {$slice_reference eq "A" ? "clock_slice$slice/A" : "u_slice$slice/clk"}]
  }
  set gap [expr {[mean_arrival $slice_pins] + $insertion - [mean_arrival $registers]}]
  set side [expr {$gap > 0 ? "stations'" : "slices'"}]
  set inputs [expr {$gap > 0 ? $station_inputs : $slice_inputs}]
  set added 0
  while {$added < 40} {
    foreach input $inputs {
      add_delay_buffer $input $::env(CLOCK_DELAY_CELL) [[$input getInst] getName]_delay$added
    }
    set next [expr {[mean_arrival $slice_pins] + $insertion - [mean_arrival $registers]}]
    if {abs($next) >= abs($gap)} {
      # undo the last buffer, which made it worse
      foreach input $inputs {
        remove_delay_buffer $input
      }
      break
    }
    incr added
    set gap $next
  }
  puts [format "Clock tree: column %d, %d delay buffers on the %s branch, slices' registers %.1f ps after the %d of the stations" \
    $column $added $side $gap [llength $registers]]
}

# Port buffers under the north pins
# The north group's pins stand over the centre channel and the slices beside
# it, and the north slices' scan pins over the channels and margins beside
# those slices. Placement left some of their port buffers far down a
# channel, and those port nets missed the slew limit at the final report.
# Move each port buffer of a pin over a channel or margin, or within 20 um
# of one, to the top of that gap, as near its pin as the gap allows. Farther
# out over a slice, only the narrow strip above the slice takes wires along
# the edge, which the group's nets overfill, so the buffer goes to the top
# of the spine straight below the pin, and its wire crosses the slice on M7.
# The event port's buffers stay at the channel's top, where its outputs met
# timing. The legaliser below finds their sites.
set strip_reach 20.0
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set north_slices {}
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mpa_slice" && [[$inst getBBox] yMax] >= [$core yMax] - $dbu} {
    lappend north_slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
  }
}
set north_slices [lsort -integer -index 0 $north_slices]
set gaps {}
set left [$core xMin]
foreach slice $north_slices {
  lassign $slice slice_left slice_right
  if {$slice_left > $left} {
    lappend gaps [list $left $slice_left]
  }
  set left [expr {max($left, $slice_right)}]
}
if {[$core xMax] > $left} {
  lappend gaps [list $left [$core xMax]]
}
set moved 0
set to_spine 0
foreach bterm [$block getBTerms] {
  set pin_box [$bterm getBBox]
  set net [$bterm getNet]
  if {[$pin_box yMax] < [$die yMax] || $net eq "NULL"} {
    continue
  }
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set nearest {}
  set distance {}
  foreach gap $gaps {
    lassign $gap gap_left gap_right
    set away [expr {$pin_x < $gap_left ? $gap_left - $pin_x : ($pin_x > $gap_right ? $pin_x - $gap_right : 0)}]
    if {$distance eq "" || $away < $distance} {
      set nearest $gap
      set distance $away
    }
  }
  lassign $nearest gap_left gap_right
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$distance <= $strip_reach * $dbu} {
      set x [expr {min(max($pin_x - $width / 2, $gap_left + $dbu / 2), $gap_right - $dbu / 2 - $width)}]
      set y [expr {[$core yMax] - 2 * $height}]
    } else {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {$north_bottom - $dbu - 2 * $height}]
      incr to_spine
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts [format "Port buffers: %d moved under their north pins, %d of them to the spine" $moved $to_spine]

# Long clock wires
# The tree builder's gated station branches can leave a leaf buffer 100 um
# from its driver, which took one pin to 70.8 ps at TT against 60.
source $::env(PROJECT_DIR)/flow/hooks/clock_repeaters.tcl
repeat_long_clock_wires $::env(CLOCK_REPEAT_SLEW_PS)

# legalise the delay and port buffers, then repair and legalise
source $::env(PROJECT_DIR)/flow/hooks/hold_repair.tcl
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
repair_hold
detailed_placement

# clock arrival and threshold share
report_clock_latency -clock core_clk
set slvt_cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
set all_cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]]
puts [format "SLVT cells %d of %d (%.1f%%, at most 35%%)" $slvt_cells $all_cells [expr {100.0 * $slvt_cells / max(1, $all_cells)}]]
