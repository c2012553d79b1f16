# mpa_slice repair on global routes

source $::env(PROJECT_DIR)/flow/hooks/route_repair.tcl
source $::env(PROJECT_DIR)/flow/hooks/route_slew_repair.tcl
