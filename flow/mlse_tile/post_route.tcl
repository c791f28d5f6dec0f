# mlse_tile repair on extracted parasitics, rerouting and fill

source build/mlse_tile/vars.tcl
source $::env(PLATFORM_TCL)
define_corners WC BC
foreach corner {WC BC} {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db build/mlse_tile/5_2_route.odb
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source flow/mlse_tile/columns.tcl
set block [ord::get_db_block]
set reports build/mlse_tile/reports

set ::clock_tree_built 1
read_sdc constraints/mlse_tile.func.sdc

# parasitics
# Extracted, the routed tile missed setup by up to 103 ps at WC on paths
# that met at global route, and a few nets broke the slew and load limits.
# Repair therefore works on the extracted parasitics. A fresh global route
# gives the nets that repair changes an estimate of their own; resizing
# with no global route in the session crashes in the router's callback.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
read_spef -corner WC build/mlse_tile/5_2_route.spef
read_spef -corner BC build/mlse_tile/5_2_route.spef

# repair
# Buffers are not removed here, so that every net keeps its driver. A first
# trial with 5 ps of setup margin still missed by 53 ps once the changed nets
# were routed and extracted, since their estimate reads long wires light.
# With 40 ps and every net routed again, one endpoint still missed by 4.7 ps
# at sign-off, so setup gets 50 ps. Hold keeps 5 ps, because the parasitics
# of the nets that decide it are the sign-off ones.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 50 -sequence "sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin 5
settle_columns $block
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# Every signal wire goes and the router starts again from the global route.
# Rerouting only the nets of new, resized or moved cells stopped three times
# on an SE pin without an access point (DRT-1231), also after the wires of
# that pin's net had been removed as well.
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
  }
}
puts "post-route repair: $signal_nets nets to route again"

# detailed route
set_thread_count $::env(MLSE_ROUTE_THREADS)
detailed_route -output_drc $reports/5_3_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_3_antennas.rpt

# fill
# Plain fillers in every Vt flavour, because the placer fills each gap with
# its neighbours' flavour. The DECAP cells hold M1 shapes that can break
# spacing to wires routed before them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db build/mlse_tile/5_route.odb
