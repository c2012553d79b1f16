# Congestion of a placed layout

# read the placed layout
read_db $::env(LAYOUT_ODB)

# the flow's layers and adjustment
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

# route a copy and report
set clean [check_routability -report_file $::env(CONGESTION_REPORT)]
puts "routable without overflow: $clean"
