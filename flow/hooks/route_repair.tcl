# Timing repair on global routes

source $::env(PROJECT_DIR)/flow/hooks/hold_repair.tcl

# slew and load, then legalise and route the changed nets
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# setup, then hold where it misses
repair_timing_helper -setup
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
