# mlse_tile scan shift mode (ps, fF)

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift holds scan_en and test_mode at 1, so every flop takes SI, the clock
# gates pass the clock and the synchronous reset stays inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets are the functional ones, in ps, against the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# window from the distributor
set window_ports [get_ports {win_data[*] win_valid}]
set_input_delay {*}$outside -max 450 $window_ports
set_input_delay {*}$outside -min 40 $window_ports

# reference levels, enables and reset from the broadcast repeaters
set broadcast_ports [get_ports {ref_level[*] ref_load mlse_en dfe_en sel_dfe rst_n}]
set_input_delay {*}$outside -max 300 $broadcast_ports
set_input_delay {*}$outside -min 40 $broadcast_ports

# scan chain inputs
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]

# decisions and scan chain outputs
set output_ports [get_ports {out_dec[*] out_valid scan_out[*]}]
set_output_delay {*}$outside -max 250 $output_ports
set_output_delay {*}$outside -min 0 $output_ports
