# Clock repeaters on long clock wires

# Return the driving pin of a net, or NULL.
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the larger of a pin's rise and fall transitions, in ps.
proc pin_slew {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Return the centre of an instance-pin's box, in database units.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A gated branch has a single buffer at its root that the tree builder puts
# beside the gate, and its leaf buffers may lie 100 um away on either side.
# The wire alone then takes the far pins over the clock slew limit, at any
# corner. Each group of pins over the limit gets a copy of the driver halfway
# along the wire, which quarters each half's RC. Pins within 25 um of their
# driver are left alone: there the load sets the transition, as at the SRAMs'
# clock pins, which read over the limit at the slow corner and under 40 ps at
# the typical one.
proc repeat_long_clock_wires {repeat_limit} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set group_radius [expr {round(30.0 * $microns)}]
  set short_wire [expr {round(25.0 * $microns)}]
  set repeated 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set groups {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [clock_net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set slow {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal] && [pin_slew $iterm] > $repeat_limit} {
          lappend slow $iterm
        }
      }
      # group the slow pins around the farthest one left
      lassign [iterm_centre $driver] driver_x driver_y
      while {[llength $slow] > 0} {
        set far ""
        foreach iterm $slow {
          lassign [iterm_centre $iterm] x y
          set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
          if {$far eq "" || $distance > $far_distance} {
            set far $iterm
            set far_distance $distance
          }
        }
        if {$far_distance < $short_wire} {
          break
        }
        lassign [iterm_centre $far] far_x far_y
        set group {}
        set rest {}
        foreach iterm $slow {
          lassign [iterm_centre $iterm] x y
          if {abs($x - $far_x) + abs($y - $far_y) <= $group_radius} {
            lappend group $iterm
          } else {
            lappend rest $iterm
          }
        }
        set slow $rest
        lappend groups [list $net $driver $group]
      }
    }
    if {[llength $groups] == 0} {
      break
    }
    foreach entry $groups {
      lassign $entry net driver group
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [iterm_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      lassign [iterm_centre $driver] driver_x driver_y
      set x [expr {($driver_x + $sum_x / [llength $group]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $group]) / 2}]
      set repeater [odb::dbInst_create $block [[$driver getInst] getMaster] "clock_repeater_$repeated"]
      set repeated_net [odb::dbNet_create $block "clock_repeated_$repeated"]
      $repeated_net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $repeated_net
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeated_net
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      incr repeated
    }
    puts "Clock tree: round $round, [llength $groups] groups of pins over $repeat_limit ps repeated"
  }
  estimate_parasitics -placement
}
