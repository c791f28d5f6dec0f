# mlse_tile functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 903.5 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers, which
# stays the ideal edge until the clock tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# window from the distributor, up to 600 um away in the north strip
set window_ports [get_ports {win_data[*] win_valid}]
set_input_delay {*}$outside -max 450 $window_ports
set_input_delay {*}$outside -min 40 $window_ports

# reference levels, enables and reset from the broadcast repeaters
set broadcast_ports [get_ports {ref_level[*] ref_load mlse_en dfe_en sel_dfe rst_n}]
set_input_delay {*}$outside -max 300 $broadcast_ports
set_input_delay {*}$outside -min 40 $broadcast_ports

# scan and test controls from the east edge of the top
# scan_en and test_mode stay free in this mode, so that the flow, which runs
# this mode alone, times and repairs the scan paths too.
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 450 $test_ports
set_input_delay {*}$outside -min 40 $test_ports

# decisions and scan outputs to the output register south of the tile
set output_ports [get_ports {out_dec[*] out_valid scan_out[*]}]
set_output_delay {*}$outside -max 250 $output_ports
set_output_delay {*}$outside -min 0 $output_ports
