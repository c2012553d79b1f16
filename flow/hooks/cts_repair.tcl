# Timing repair after the clock tree

# Read the constraints again: port delays count from the mean clock arrival
# at the registers, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# SRAM hold margin
# The SRAM views are typical only, so the SRAMs' inputs get 15 ps more hold
# margin than the rest.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] > 0} {
  set_clock_uncertainty -hold 25 [get_pins -of_objects $srams -filter "is_clock == 1"]
}

# repair and legalise
repair_timing_helper
detailed_placement

# threshold share
set slvt_cells [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
set all_cells [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]]
puts [format "SLVT cells %d of %d (%.1f%%, at most 35%%)" $slvt_cells $all_cells [expr {100.0 * $slvt_cells / max(1, $all_cells)}]]
