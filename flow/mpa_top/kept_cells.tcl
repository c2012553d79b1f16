# mpa_top kept reset and lock gates

# Keep the gates of the raw reset and lock paths that the RTL instantiates.
# Repair may buffer their nets, but must neither resize nor remove the cells,
# because the reset crossings are reasoned on their exact function.
set kept_patterns {*select.u_cell *u_lock_gate.u_cell}
set kept_cells {}
foreach pattern $kept_patterns {
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property $cell ref_name] eq "OA21x2_ASAP7_75t_R"} {
      lappend kept_cells $cell
    }
  }
}

# stop where synthesis has lost one
puts "Kept cells: [llength $kept_cells] reset and lock gates"
if {[llength $kept_cells] != $::env(KEPT_RESET_CELLS)} {
  error "expected $::env(KEPT_RESET_CELLS) kept reset and lock gates, found [llength $kept_cells]"
}
set_dont_touch $kept_cells
