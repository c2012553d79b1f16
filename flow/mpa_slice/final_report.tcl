# mpa_slice setup ECO on the routed layout

# Repair at global route aims 20 ps past the period, but the extracted wires
# moved the worst path by up to 20 ps either way (sign-off setup from +12.5
# to +33.7 ps over four trial layouts). Cells on the paths that end under
# 30 ps move to a faster threshold of the same footprint, which needs no new
# wiring. The clock tree is left as built.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
source $::env(PROJECT_DIR)/flow/hooks/eco_rewire.tcl
set unwired_before [unwired_signal_nets]
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 30 -skip_last_gasp
rewire_after_eco $unwired_before
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
