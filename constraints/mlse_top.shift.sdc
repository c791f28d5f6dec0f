# mlse_top scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks from one 100 MHz source in shift, so they are
# declared with the same waveform and timed as related.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift setting
# scan_en selects SI in every flop and opens every clock gate, and test_mode
# holds the synchronized resets inactive so that the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Neighbour drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan chains
# Chain 3 holds the APB flops and runs on pclk, every other chain on core_clk.
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain != 3} { lappend core_chains $chain }
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set apb_scan_in [get_ports {scan_in[3]}]
set apb_scan_out [get_ports {scan_out[3]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 3000 $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max 3000 $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# Functional ports at the functional budgets
set symbol_ports [get_ports {sym_data[*] sym_valid}]
set_input_delay {*}$core_outside -max 360 $symbol_ports
set_input_delay {*}$core_outside -min 0 $symbol_ports
set decision_ports [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$core_outside -max 405 $decision_ports
set_output_delay {*}$core_outside -min 0 $decision_ports
set_input_delay {*}$core_outside -max 450 [get_ports {txb_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {txb_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {txb_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {txb_out[*]}]

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Asynchronous resets
# The resets still enter their two-flop synchronizers in shift. We bound the
# wire to the first stage by one functional core cycle, as in functional mode,
# and drop hold because a synchronizer has no hold relation to meet.
set_max_delay 903.5 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Clock crossings
# No scan chain passes between the two clocks, so the paths between them end
# on D pins, which no flop takes while scan_en is high. They keep the
# functional one-cycle bound and lose hold, so that shift adds no hold
# buffers to the synchronizer inputs.
set_max_delay 903.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 903.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
