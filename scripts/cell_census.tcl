# Placed cells by class

# Reads one level's final DEF and sorts its instances into the classes of
# the run records, by the names that synthesis, the flow's steps and the
# project's hooks give them. Writes the table and a list of every instance
# with its class, which the power grouping reads.
set def_file $::env(CENSUS_DEF)
set table_file $::env(CENSUS_TABLE)
set class_file $::env(CENSUS_CLASSES)

foreach path [concat $::env(CENSUS_LEFS) [list $def_file]] {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    exit 1
  }
}
foreach lef $::env(CENSUS_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the class of an instance from its name and cell.
proc instance_class {name master} {
  set base [lindex [split $name /] end]
  if {[string match PHY_* $base]} {
    return physical_endcap
  }
  switch -regexp -- $master {
    {^TAPCELL} { return physical_tap }
    {^(FILLER|DECAP)} { return physical_filler }
    {^(fakeram|mpa_slice|core_pll)} { return macro }
  }
  switch -regexp -- $base {
    {^TAP_} { return physical_tap }
    {^spare_} { return spare }
    {^hold[0-9]} { return hold }
    {^(clkbuf|clkload|clock_|sram_clock_)} { return clock_tree }
    {^(input|output|port_input|port_output)[0-9]} { return port_buffer }
    {^(rebuffer|load|max_|split|wire)} { return repair_buffer }
    {^remap} { return repair_logic }
    {^scan_} { return scan_insertion }
  }
  switch -regexp -- $master {
    {^TIE} { return tie }
    {^SDF} { return scan_flop }
    {^(DFF|DHL|DLL)} { return other_sequential }
    {^ICG} { return clock_gate }
  }
  return logic
}

# count and area by class
set classes {logic scan_flop other_sequential clock_gate tie hold repair_buffer repair_logic port_buffer
  scan_insertion clock_tree spare macro physical_tap physical_endcap physical_filler}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set delay_cells 0
set delay_area 0.0
set list_out [open $class_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set class [instance_class [$inst getName] $master_name]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
  if {[string match HB* $master_name]} {
    incr delay_cells
    set delay_area [expr {$delay_area + $cell_area}]
  }
  # names as the timer gives them, without the DEF's escapes
  puts $list_out "[string map {\\ {}} [$inst getName]]\t$master_name\t$class"
}
close $list_out

# the table, with the placed cells that the sign-off command counts
set placed 0
set placed_area 0.0
set out [open $table_file w]
puts $out [format "%-18s %8s %12s" class cells area_um2]
foreach class $classes {
  puts $out [format "%-18s %8d %12.1f" $class $count($class) $area($class)]
  if {![string match physical_* $class] && $class ne "macro"} {
    incr placed $count($class)
    set placed_area [expr {$placed_area + $area($class)}]
  }
}
puts $out [format "%-18s %8d %12.1f" placed $placed $placed_area]
puts $out [format "%-18s %8d %12.1f" delay_cells_HB $delay_cells $delay_area]
close $out
puts "Census: $placed placed cells, $delay_cells delay cells, table $table_file"
if {$placed == 0} {
  puts "FAIL  no placed cells in $def_file"
  exit 1
}
