# mlse_top functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 903.5 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan held off
# Functional operation has scan_en and test_mode low, so every flop takes D and
# the synchronized resets are live.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Neighbour drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Symbols from the equalizer
set core_outside [at_mean_arrival core_clk]
set symbol_ports [get_ports {sym_data[*] sym_valid}]
set_input_delay {*}$core_outside -max 360 $symbol_ports
set_input_delay {*}$core_outside -min 0 $symbol_ports

# Decisions to the FEC decoder
set decision_ports [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$core_outside -max 405 $decision_ports
set_output_delay {*}$core_outside -min 0 $decision_ports

# Transmit pass-through
set_input_delay {*}$core_outside -max 450 [get_ports {txb_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {txb_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {txb_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {txb_out[*]}]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Chain 3 holds the APB flops and runs on pclk, every other chain on core_clk.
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
# The chains only carry data in shift mode, which times them at 10 ns. With
# scan_en low nothing that scan_in reaches is captured, and scan_out follows
# the last flop of a chain that nothing reads, so both are false paths here.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Both resets are asynchronous to every clock and end in two-flop synchronizers
# of each domain. We bound the wire to the first stage by one core cycle and
# drop hold, since a synchronizer gives no hold relation to meet.
set_max_delay 903.5 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# APB to core crossing
# Request toggles and the synchronized presetn enter two-flop synchronizers,
# while the captured address and write data are held until the core side has
# seen the toggle two cycles later. We bound every path by one core cycle so
# the bus settles before the toggle is sampled, and drop hold between the
# unrelated clocks.
set_max_delay 903.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Core to APB crossing
# Acknowledge toggles and the synchronized core reset enter two-flop
# synchronizers of pclk, and the read snapshot is held until its acknowledge
# has been seen. The same one-cycle bound keeps the snapshot ahead of the
# toggle, and hold is dropped for the same reason.
set_max_delay 903.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
