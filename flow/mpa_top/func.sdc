# mpa_top functional mode

# core clock, from the PLL, in ps as the libraries count time
create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]

# The PLL's view carries an arc from ref_in to clk_out for the bypass of test
# mode. The clock created on clk_out stops ref_clk there, so ref_clk clocks
# no core register through the arc and the arc needs no exception. Disabling
# it instead left every delay of the design at zero in the timer.
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The PLL's views are estimates, not characterised, so its arcs carry 10%
# instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/core_pll}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/core_pll}]

# test mode off
set_case_analysis 0 [get_ports test_mode]

# scan enable off
set_case_analysis 0 [get_ports scan_en]

# port drivers, and loads in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers of their clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set ref_outside [at_mean_arrival ref_clk]

# ingress, from the TCP receive engine
set ingress_inputs [get_ports {in_valid in_data[*] in_desc[*]}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# egress, to the DDP placement engine
set egress_outputs [get_ports {out_valid out_data[*] out_desc[*]}]
set_output_delay {*}$core_outside -max 500 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 500 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# events, to the receive queue manager
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_outside -max 450 $event_outputs
set_output_delay {*}$core_outside -min 0 $event_outputs
set_input_delay {*}$core_outside -max 450 [get_ports evt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports evt_ready]

# AHB-Lite registers
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 900 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports, 40% of the core period outside: the slices' chains and the
# top's own four. Each of the top's chains begins and ends on core clock
# registers; chain 3 passes the fabric and reference clock registers in
# between, behind lockup latches.
set_input_delay {*}$core_outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Each reset port is asserted asynchronously and released through a
# synchroniser of its domain, whose release is timed to its clock. The
# assertion has to reach every register within half of the port's minimum
# reset length (8 ns for the core reset, 40 ns for the other two), so that
# bounds its paths; they have no hold check. The fabric reset also enters a
# two-flop synchroniser in the core and in the reference domain, which clears
# the answering sides of the register crossings. Within the same bound it is
# low there for at least 20 ns, two reference periods.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_input_delay {*}$ref_outside 0 [get_ports ref_rst_n]

# core reset assertion, within half of 8 ns
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 4000

# fabric and reference reset assertion, within half of 40 ns
set_max_delay -ignore_clock_latency -from [get_ports {fabric_rst_n ref_rst_n}] 20000

# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n ref_rst_n}]

# lock: it changes asynchronously (the PLL's view launches it from ref_in
# only to give it a start), asserts the core reset at once and is
# synchronised in the reference domain, so one core period bounds it (two
# into the columns' reset gates, below). Its hold into the synchroniser is
# timed as a reference path from that arc, and its paths into the core reset
# have no hold check, as below.
set_max_delay -ignore_clock_latency -through [get_pins u_pll/lock] 1000

# The divider, bypass and power-down are static while the PLL runs: the
# controller changes them only while it holds the PLL powered down and the
# core in reset. The PLL's view checks their setup to ref_in, so one
# reference period bounds them without an exception; it has no hold check.

# The register crossings are four-phase handshakes behind two-flop
# synchronisers, whose fields are steady two edges before they are read. Each
# direction is bounded by one period of the faster clock and has no hold check.

# fabric to core: request and its fields
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 1000

# fabric to core: no hold check across the synchroniser
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# core to fabric: acknowledge, response fields and status
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 1000

# core to fabric: no hold check across the synchroniser
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# fabric to reference: request and its fields
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks ref_clk] 2000

# fabric to reference: no hold check across the synchroniser
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks ref_clk]

# reference to fabric: acknowledge, response fields and status
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks fabric_clk] 2000

# reference to fabric: no hold check across the synchroniser
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks fabric_clk]

# reference to core: the controller's clock-enable and bypass flags reach the
# core reset's asynchronous input, whose release the core's synchroniser times
# (two core periods into the columns' reset gates, below), and its hold
# request enters a two-flop synchroniser
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk] 1000

# reference to core: no hold check on the asynchronous reset input, nor
# across the synchroniser
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# Each column's reset is the kept OR-AND gate of its reset stage: the raw core
# request AND (the stage register OR test_mode). The stage register is cleared
# by the same request and loads the core synchroniser's output, which is low
# for two core edges after the request's release reaches the synchroniser, so
# the stage register rises on the third edge at the earliest. A release of
# the request that reaches the gate within two core periods thus finds the
# stage register low and passes no edge: the columns and their slices are
# released by the stage registers, on core paths. The request's assertion
# from the reference domain needs no tighter bound: the controller lowers the
# core enable one reference period before it powers the PLL down, and the
# raw lock's synchroniser first samples a fall up to one reference period
# later. So two core periods bound both edges from the reference clock into
# the columns' gates, and the release from the core reset port, whose
# assertion keeps half of the port's reset length.
set column_gates [get_pins {g_column_reset[*].u_stage.u_select.u_cell/B}]

# the request's sources in the reference domain: the controller's core enable
# and applied bypass, and the raw lock, which the PLL's view launches from
# ref_in
set request_sources [get_pins {u_pll_ctrl.core_enable*/CLK u_pll_ctrl.applied_bypass*/CLK u_pll/ref_in}]

# reference to core: the request into a column's gate
set_max_delay -ignore_clock_latency -from $request_sources -through $column_gates 2000

# core reset port: release into a column's gate
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -rise_through $column_gates 2000
