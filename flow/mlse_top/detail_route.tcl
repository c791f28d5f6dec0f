# mlse_top detailed routing and fill, from the repaired global route (eco.tcl follows)

set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set started [clock seconds]

read_db $build/5_1_grt.odb

# Detailed route
set_thread_count $::env(MLSE_ROUTE_THREADS)
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# The kit's technology LEF gives no antenna rules, so the check only confirms
# that there is nothing to repair.
check_antennas -report_file $reports/5_2_antennas.rpt

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/5_2_route.odb
puts "detailed route: [expr {[clock seconds] - $started}] s"
