# mlse_tile routing

source build/mlse_tile/vars.tcl
source $::env(PLATFORM_TCL)
define_corners WC BC
foreach corner {WC BC} {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db build/mlse_tile/4_cts.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source flow/mlse_tile/columns.tcl
set block [ord::get_db_block]
set reports build/mlse_tile/reports

set_wire_rc -clock -layers {M4 M5}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/mlse_tile.func.sdc

# global route
# Signals route on M2 to M5 and the clock on M4 and M5. Nothing goes above
# M5, because the top runs its own wires over the tile from M6 up. The router
# stops with an error while any overflow is left, and its congestion report
# then holds the map of the overflowing edges.
source $::env(FASTROUTE_TCL)
pin_access
utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose
set route_messages [utl::teeStringEnd]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# repair on routed wires
# As after the tree, hold gets 5 ps of margin.
repair_design
global_route -start_incremental
settle_columns $block
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin 5
global_route -start_incremental
settle_columns $block
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
write_db build/mlse_tile/5_1_grt.odb

set report $reports/5_1_grt.rpt
set file [open $report w]
foreach line [split $route_messages \n] {
  if {[regexp {GRT-0096|GRT-0018|Total|overflow|^\s*M[1-9]} $line]} {
    puts $file $line
  }
}
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $report

# Detailed routing starts only from a clean global route with timing close to
# met. Setup often reads better after detailed routing than here, so up to
# 25 ps short of met is accepted, while hold must already be met. On the tile
# of 01508c6 repair left setup at +1.0 ps and the global route after
# legalization read -19.6 ps on test_mode's 20-load net into the valid_q
# registers; repaired again, +1.0 ps became -29.5 ps. The post-route stage
# repairs such nets on extracted wires (-23.9 to +27.7 ps on the tile of
# 681bb60).
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -25 || $hold_slack < 0} {
  error [format "global route: setup %.1f ps, hold %.1f ps; not routing in detail" \
    $setup_slack $hold_slack]
}

# detailed route
set_thread_count $::env(MLSE_ROUTE_THREADS)
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
# The ASAP7 technology LEF gives no antenna rules and the library has no
# diode, so there is nothing to repair. The check runs to confirm that.
check_antennas -report_file $reports/5_2_antennas.rpt
write_db build/mlse_tile/5_2_route.odb

# parasitics for the repair on routed wires
# Extraction drops the router's patches, so nothing is written from this
# session after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/mlse_tile/5_2_route.spef
