# mpa_slice constraints for the layout flow

# The flow times both modes in one pass: the functional constraints with the
# scan enable left free, so that repair also sees the scan enable's tree and
# holds the shift paths. The flow reads a copy of this file, so the
# functional constraints are found by the design's folder.
source $::env(DESIGN_DIR)/func.sdc
unset_case_analysis [get_ports scan_en]

# The sign-off timer takes the mean clock arrival from another register than
# the flow does, and the routed parasitics add a few ps more, so the flow's
# port hold read up to 4 ps better than sign-off's. The flow holds the data
# inputs 5 ps beyond their budget to keep that margin.
set flow_hold_inputs [get_ports {out_credit evt_credit reg_req_valid reg_req_op[*] reg_req_conn[*] reg_req_wdata[*]}]
set_input_delay {*}$outside -min -5 $flow_hold_inputs
set_input_delay {*}$outside -min [expr {$ingress_hold - 5}] $ingress_inputs
