# mpa_top scan shift mode

# reference clock, the shift clock of the core through the PLL bypass, in ps
# as the libraries count time
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]

# Test mode forces the bypass, so the core clock is the reference clock
# passed through the PLL and is timed as synchronous to it.
create_generated_clock -name core_clk -source [get_ports ref_clk] -divide_by 1 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clock, driven from the same shift clock as ref_clk and in phase
# with it, so every clock of this mode is timed as one synchronous clock. The
# chain 3 hops through its lockup latches then carry setup and hold checks.
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The PLL's views are typical only, so its arcs carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/core_pll}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/core_pll}]

# test mode on, which forces the PLL bypass
set_case_analysis 1 [get_ports test_mode]

# scan enable on
set_case_analysis 1 [get_ports scan_en]

# port drivers, and loads in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port gets 40% of the shift period outside, counted from the mean
# clock arrival at the registers of its clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set ref_outside [at_mean_arrival ref_clk]
set shift_budget 4000

# Core ports and scan. Each of the top's own chains, like the slices', begins
# and ends on core clock registers.
set core_inputs [get_ports {in_valid in_data[*] in_desc[*] out_ready evt_ready scan_en scan_in[*] core_rst_n}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_desc[*] evt_valid evt_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite and fabric reset
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max $shift_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $shift_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# reference reset
set_input_delay {*}$ref_outside -max $shift_budget [get_ports ref_rst_n]
set_input_delay {*}$ref_outside -min 0 [get_ports ref_rst_n]

# With scan_en at 1 the crossing's core-side payload flops take SI, not D.
# The kit's scan flop views still check hold on D, here against the fabric
# clock's payload registers, so that check is cut. Their SI, the chain, is
# not covered and keeps its own checks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_reg_block.u_core_dest.issue_payload*/D}]

# Test mode takes the core's reset straight from core_rst_n through the kept
# reset selection gates, whose test_mode input blocks the arc from the core
# enable and the lock, so no register reaches an asynchronous pin here and no
# exception is needed.

# lock: bounded by one shift period; its hold into the synchroniser is timed
# as a reference path from the PLL's arc
set_max_delay -ignore_clock_latency -through [get_pins u_pll/lock] 10000

# Test mode ties the PLL's divider, bypass and power-down pins to constants,
# so no path reaches them in this mode.
