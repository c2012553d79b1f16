# mpa_top final report set-up and setup ECO

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Setup ECO on the routed layout
# Repair at global route can leave an end or two a few ps short once the
# wires are extracted, and the worst path moved by up to 17 ps between trial
# layouts. Cells on the paths that end under 15 ps move to a faster
# threshold of the same footprint, which needs no new wiring. The clock tree
# is left as built.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
source $::env(PROJECT_DIR)/flow/hooks/eco_rewire.tcl
set unwired_before [unwired_signal_nets]
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 15 -skip_last_gasp
rewire_after_eco $unwired_before
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
