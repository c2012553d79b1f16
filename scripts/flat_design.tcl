# Both levels flat, one mode and one corner

# The top's and the slice's final netlists are linked as one design, with the
# extracted parasitics of the top and of each copy of the slice, and the
# mode's constraints, at the corner whose libraries are given. The slice's
# own timing view is not read, so its copies are timed cell by cell.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "Flat design: $mode mode at the $corner corner"

# Stop with a message when a file that the analysis needs is missing.
proc need_file {path what} {
  if {![file readable $path]} {
    puts "FAIL  no $what: $path"
    exit 1
  }
}

# libraries of the corner, then the netlists
foreach lib $::env(FLAT_LIBS) {
  need_file $lib "library"
  read_liberty $lib
}
need_file $::env(SLICE_NETLIST) "slice netlist"
need_file $::env(TOP_NETLIST) "top netlist"
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mpa_top

# Every copy of the slice must be linked to the slice's netlist, not left as
# a black box.
set slices [lsort [lmap cell [get_cells -filter "ref_name == mpa_slice"] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  puts "FAIL  [llength $slices] slices in the top's netlist, not 8"
  exit 1
}
foreach slice $slices {
  if {[llength [get_cells -quiet $slice/*]] == 0} {
    puts "FAIL  $slice has no cells: the slice's netlist is not linked"
    exit 1
  }
}
puts "Flat design: [llength [get_cells -hierarchical *]] instances, slices [join $slices]"

# parasitics of the top, then of each copy of the slice by its path
need_file $::env(TOP_SPEF) "top parasitics"
need_file $::env(SLICE_SPEF) "slice parasitics"
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# The mode's constraints, read once the parasitics are in: their port delays
# count from the mean clock arrival at the registers of the built tree.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  need_file $sdc "constraints"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A timer that computed no delays would pass every check, so the core clock
# must reach a register some time after its source.
set probe [lindex [all_registers -clock core_clk -clock_pins] 0]
set probe_arrival [get_property $probe arrival_max_rise]
if {$probe_arrival eq "" || $probe_arrival <= 0} {
  puts "FAIL  the core clock reaches [get_full_name $probe] at '$probe_arrival' ps: no delays computed"
  exit 1
}

# The SRAMs inside the slices have typical views only, so their arcs carry
# 10% as in the slice's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram*}]

# Every driver with a load must carry extracted parasitics. Outputs that
# drive nothing, such as unused SRAM read bits, have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL  the parasitic annotation report could not be read"
  exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing $pin_name
  }
}
puts "Flat design: $unannotated drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing] > 0} {
  puts "FAIL  loaded nets without parasitics, such as [lrange $missing 0 9]"
  exit 1
}
