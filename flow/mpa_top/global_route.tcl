# mpa_top repair on global routes

source $::env(PROJECT_DIR)/flow/hooks/route_repair.tcl
source $::env(DESIGN_DIR)/port_buffers.tcl
