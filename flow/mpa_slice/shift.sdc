# mpa_slice scan shift mode

# core clock, from the reference through the PLL bypass, in ps as the
# libraries count time
create_clock -name core_clk -period 10000 [get_ports clk]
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

# scan enable held on
set_case_analysis 1 [get_ports scan_en]

# port drivers, and loads in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port gets 40% of the shift period outside, counted from the mean
# clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set shift_budget 4000

# data ports, reset and scan
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $shift_budget $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs

# The ingress bus changes no sooner than the spine registers' clock-to-output,
# as in the functional mode.
set_input_delay {*}$outside -min 20 [get_ports {in_valid in_data[*] in_desc[*]}]
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
