# Spare cell groups

# The groups are laid on a regular grid after global placement, so that
# detailed placement clears the standard cells from under them. Each group
# lies in one row: a low and a high tie, then the cells of SPARE_GROUP, each
# input on the tie that its entry names and each output open.
namespace eval spare {
  variable block [ord::get_db_block]
  variable microns [$block getDbUnitsPerMicron]
  variable site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  variable row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $::env(SPARE_PITCH_UM) pitch_x_um pitch_y_um
  variable pitch_x [expr {round($pitch_x_um * $microns)}]
  variable pitch_y [expr {round($pitch_y_um * $microns)}]

  # rows by their y, each with its segments, and the spans taken in each
  variable rows [dict create]
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  variable row_ys [lsort -integer [dict keys $rows]]
  variable taken [dict create]

  # Return the library cell of the given name in the spares' threshold.
  proc master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::env(SPARE_VT)]
    if {$master eq "NULL"} {
      utl::error FLW 990 "no cell ${name}_ASAP7_75t_$::env(SPARE_VT)"
    }
    return $master
  }

  # Mark a box as taken in every row that it crosses.
  proc take {x_min y_min x_max y_max} {
    variable rows
    variable row_ys
    variable row_height
    variable taken
    set base [lindex $row_ys 0]
    for {set y [expr {$base + max(0, ($y_min - $base) / $row_height) * $row_height}]} {$y < $y_max} {incr y $row_height} {
      if {[dict exists $rows $y] && $y_min < $y + $row_height} {
        dict lappend taken $y [list $x_min $x_max]
      }
    }
  }

  # Return 1 where the span from x_min to x_max in the row at y is free.
  proc free {y x_min x_max} {
    variable taken
    if {![dict exists $taken $y]} {
      return 1
    }
    foreach span [dict get $taken $y] {
      lassign $span left right
      if {$x_min < $right && $left < $x_max} {
        return 0
      }
    }
    return 1
  }

  # Return the free slot {row x} of the given width nearest to a grid point,
  # within half a pitch each way, or nothing. Slots start on a site of their
  # row segment and are tried at steps of a quarter of the width.
  proc slot {point_x point_y width} {
    variable rows
    variable row_ys
    variable pitch_x
    variable pitch_y
    variable site_width
    set step [expr {max(1, $width / $site_width / 4) * $site_width}]
    set best {}
    set best_distance -1
    foreach y $row_ys {
      set dy [expr {abs($y - $point_y)}]
      if {2 * $dy > $pitch_y} {
        continue
      }
      foreach row [dict get $rows $y] {
        set box [$row getBBox]
        set first [expr {max([$box xMin], $point_x - $pitch_x / 2)}]
        set last [expr {min([$box xMax], $point_x + $pitch_x / 2) - $width}]
        set x [expr {[$box xMin] + (($first - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        for {} {$x <= $last} {incr x $step} {
          set distance [expr {abs($x + $width / 2 - $point_x) + $dy}]
          if {($best_distance < 0 || $distance < $best_distance) && [free $y $x [expr {$x + $width}]]} {
            set best [list $row $x]
            set best_distance $distance
          }
        }
      }
    }
    return $best
  }

  # Create one cell of a group, placed FIRM in its row.
  proc place {name master row x} {
    variable block
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    return $inst
  }
}

# group contents: each cell with its kind and the tie of its inputs
set tie_masters [dict create low [spare::master $::env(SPARE_TIE_LOW)] high [spare::master $::env(SPARE_TIE_HIGH)]]
set members {}
set kind_count [dict create]
foreach entry $::env(SPARE_GROUP) {
  if {![regexp {^([A-Z0-9]+)(x[0-9p]+):(low|high)$} $entry -> function size tie]} {
    utl::error FLW 991 "spare entry $entry is not CELL:low or CELL:high"
  }
  dict incr kind_count [string tolower $function]
  lappend members [list [string tolower $function] [spare::master $function$size] $tie]
}

# Number the kinds that a group holds more than once (inv0, inv1).
set numbered {}
set seen [dict create]
foreach member $members {
  lassign $member kind master tie
  if {[dict get $kind_count $kind] > 1} {
    dict incr seen $kind
    set kind $kind[expr {[dict get $seen $kind] - 1}]
  }
  lappend numbered [list $kind $master $tie]
}
set members $numbered

# group width, rounded up to whole sites
set width 0
foreach master [concat [dict values $tie_masters] [lmap member $members {lindex $member 1}]] {
  incr width [$master getWidth]
}
set width [expr {(($width + $spare::site_width - 1) / $spare::site_width) * $spare::site_width}]

# Keep the groups off fixed cells (taps, macros and their halos) and off
# placement blockages.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    spare::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    spare::take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Lay a group at each grid point, south-west to north-east. A point with
# no free slot within half a pitch, inside a macro, gets none.
set microns $spare::microns
set core [$block getCoreArea]
set list_file [open $::env(SPARE_LIST) w]
puts $list_file "# spare groups, written by flow/hooks/spare_cells.tcl: group, x and y in um, orientation, cells"
set groups 0
set cells 0
set dropped 0
for {set point_y [expr {[$core yMin] + $spare::pitch_y / 2}]} {$point_y < [$core yMax]} {incr point_y $spare::pitch_y} {
  for {set point_x [expr {[$core xMin] + $spare::pitch_x / 2}]} {$point_x < [$core xMax]} {incr point_x $spare::pitch_x} {
    set slot [spare::slot $point_x $point_y $width]
    if {$slot eq ""} {
      incr dropped
      continue
    }
    lassign $slot row origin
    set group "$::env(SPARE_PREFIX)g$groups"
    set x $origin
    set names {}

    # Give each tie a net named by its level (spare_g0_low), since a net and
    # a cell of the same name can't both be read from the netlist.
    set nets [dict create]
    dict for {level master} $tie_masters {
      set tie [spare::place ${group}_tie$level $master $row $x]
      set net [odb::dbNet_create $block ${group}_$level]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      $tie setDoNotTouch 1
      dict set nets $level $net
      lappend names tie$level
      incr x [$master getWidth]
    }

    # cells, each input on its tie
    foreach member $members {
      lassign $member kind master tie
      set inst [spare::place ${group}_$kind $master $row $x]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $tie]
        }
      }
      # The tree builder stops on a dont_touch register, so the flop is left
      # without; its tied clock keeps it off the tree and out of timing.
      if {![regexp {^(sdf|dff)} $kind]} {
        $inst setDoNotTouch 1
      }
      lappend names $kind
      incr x [$master getWidth]
    }

    # Hold the tie nets once every input is on them.
    dict for {level net} $nets {
      $net setDoNotTouch 1
    }

    set y [[$row getBBox] yMin]
    spare::take $origin $y $x [expr {$y + $spare::row_height}]
    puts $list_file [format "%s %.3f %.3f %s %s" $group [expr {double($origin) / $microns}] \
      [expr {double($y) / $microns}] [$row getOrient] [join $names ,]]
    incr groups
    incr cells [llength $names]
  }
}
close $list_file
if {$groups == 0} {
  utl::error FLW 992 "no spare group found room"
}
puts [format "Spares: %d groups of %d cells, %d cells in all, %d grid points without room (pitch %s um)" \
  $groups [expr {$cells / $groups}] $cells $dropped $::env(SPARE_PITCH_UM)]

# Put the spares on the supplies.
global_connect
