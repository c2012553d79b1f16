# mpa_top constraints for the layout flow

# The flow times both modes in one pass: the functional constraints with the
# scan enable left free, so that repair also sees the scan enable's tree and
# holds the shift paths. The flow reads a copy of this file, so the
# functional constraints are found by the design's folder.
source $::env(DESIGN_DIR)/func.sdc
unset_case_analysis [get_ports scan_en]

# The scan enable is constant in both modes, which hold it by case analysis,
# so its own paths are timed in neither. Left in, its tree across the die
# and into the slices' pins would set the pace of setup repair.
set_false_path -from [get_ports scan_en]

# The sign-off timer takes the mean clock arrival from another register than
# the flow does, and the routed parasitics add a few ps more, so the flow's
# port hold read up to 9 ps better than sign-off's (RL2: -2.2 ps on in_desc[0]
# with 5 ps here). The flow holds the core inputs 12 ps beyond their budget.
set_input_delay {*}$core_outside -min -12 [get_ports {in_valid in_data[*] in_desc[*] out_ready evt_ready scan_in[*]}]
