# Timing of a placed layout at both corners

# libraries, layout, constraints and wires
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# constraints that leave ends open
check_setup -verbose

# setup and hold
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -corner fast
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
