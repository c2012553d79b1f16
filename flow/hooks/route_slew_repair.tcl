# Slew repair after the route stage's hold repair

# The global-route stage repairs hold after its last slew repair, and weak
# hold buffers on the long wires to the SRAMs' edge pins then left slews of
# up to 0.46 ns against 0.32. Repair slew and load once more with the hold
# buffers in place. That resizes some hold buffers up, so repair hold again,
# and then the slews of any buffer that this adds. Those resizes undid one
# hold repair by sizing up its driver (a scan input 9.4 ps short at
# sign-off), so hold is repaired last once more.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose
repair_hold
repair_design -verbose
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
