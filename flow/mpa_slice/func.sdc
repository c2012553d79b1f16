# mpa_slice functional mode

# core clock, in ps as the libraries count time
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs carry 10% instead of 5%,
# and their setup checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram*}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram*}]

# scan enable held off
set_case_analysis 0 [get_ports scan_en]

# port drivers, and loads in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every slice port is registered on both sides, and the spine keeps 600 ps of
# each 1000 ps crossing for its own register, wires and repeaters. The slice
# keeps the other 400 ps, counted from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set spine_budget 600

# Ingress. The bus comes straight from the spine's station registers, which
# the top clocks with the slice's registers, so it changes no sooner than
# their clock-to-output after the slice's mean clock arrival (at least 25 ps
# at FF in release 1.0's flat timing). The slice counts on 20 ps of that, and
# the top's hold check against the slice's model holds the spine to it.
set ingress_inputs [get_ports {in_valid in_data[*] in_desc[*]}]
set ingress_hold 20
set_input_delay {*}$outside -max $spine_budget $ingress_inputs
set_input_delay {*}$outside -min $ingress_hold $ingress_inputs
set_output_delay {*}$outside -max $spine_budget [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# egress
set egress_outputs [get_ports {out_valid out_data[*] out_desc[*]}]
set_output_delay {*}$outside -max $spine_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $spine_budget [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# events
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -max $spine_budget $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs
set_input_delay {*}$outside -max $spine_budget [get_ports evt_credit]
set_input_delay {*}$outside -min 0 [get_ports evt_credit]

# register ring
set register_inputs [get_ports {reg_req_valid reg_req_op[*] reg_req_conn[*] reg_req_wdata[*]}]
set register_outputs [get_ports {reg_rsp_valid reg_rsp_rdata[*]}]
set_input_delay {*}$outside -max $spine_budget $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max $spine_budget $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# The reset comes from the spine's synchroniser, so its release is timed
# against the core clock like any other registered port.
set_input_delay {*}$outside -max $spine_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports, 40% of the period outside
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
