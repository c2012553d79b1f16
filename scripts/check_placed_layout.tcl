# Macro legality and supplies of a placed level

# level, placed layout and its LEFs
set level $::env(CHECK_LEVEL)
set failures 0
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "Checking the macros and supplies of $level in [file tail $::env(CHECK_DEF)]"

# sort the instances
set macros {}
set logic_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![$inst isFixed]} {
    lappend logic_cells $inst
  }
}
puts "  [llength $macros] macros, [llength $logic_cells] movable cells"
if {[llength $macros] == 0} {
  puts "  FAIL  no macro in the layout"
  incr failures
}

# check that every supply pin has a net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  puts "  FAIL  [llength $floating] supply pins have no net: [lrange $floating 0 9]"
  incr failures
} else {
  puts "  pass  every supply pin is on a supply net"
}

# check that the macros are fixed
foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
    puts "  FAIL  macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
}

# check the macros against the core and one another
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set inst [lindex $macros $i]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  FAIL  macro [$inst getName] lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "  FAIL  macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "  FAIL  macros [$inst getName] and [$other getName] overlap"
      incr failures
      incr overlaps
    }
  }
}
if {$overlaps == 0} {
  puts "  pass  no two macros overlap"
}

# Remove the movable cells, which global placement leaves off the rows, so
# that the placement and grid checks see the macros, taps and grid alone.
foreach inst $logic_cells {
  odb::dbInst_destroy $inst
}

# check the macro placement
if {[catch {tee -variable placement_messages -quiet {check_placement -verbose}} message]} {
  puts "  FAIL  the macro placement is illegal ($message)"
  foreach line [lrange [split [string trim $placement_messages] "\n"] 0 19] {
    puts "        $line"
  }
  incr failures
} else {
  puts "  pass  macros and taps are legally placed"
}

# check that each supply's shapes, macro pins included, form one grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {tee -variable grid_messages -quiet [list check_power_grid -net $name]} message]} {
    puts "  FAIL  supply $name is not connected ($message)"
    foreach line [lrange [split [string trim $grid_messages] "\n"] 0 9] {
      puts "        $line"
    }
    incr failures
  } else {
    puts "  pass  every shape of $name is connected"
  }
  lappend supplies $name
}
if {![info exists supplies]} {
  puts "  FAIL  no supply net in the layout"
  incr failures
}

if {$failures > 0} {
  puts "Macro and supply check of $level: $failures failed"
  exit 1
}
puts "Macro and supply check of $level: passed"
