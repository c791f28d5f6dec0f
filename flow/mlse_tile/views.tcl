# mlse_tile abstract and timing views

# One corner a session, named by VIEWS_CORNER (ss, tt or ff). With several
# corners loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set corner_libs [dict get {ss WC_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_LIB_FILES} $corner]

# The final routed tile by default. VIEWS_STAGE=detailed writes views of the
# tile after detailed routing, with its extracted wires, before its
# post-route repair: the top's stages up to its own detailed routing read
# them, so that the top's flow runs beside the tile's post-route stages
# (on the tile of d5cf3b8 their clock insertion delay is within 1.5 ps of
# the final views', their pin capacitances within 2.2 fF and their arcs
# within 19 ps at SS, but for test_mode's setup, 48 ps longer; the top's eco
# stage and those after it read the final views). VIEWS_STAGE=placed writes early
# views from the placed database, with estimated wires and ideal clocks,
# for the top's synthesis and early constraint checks in CI.
set stage routed
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage $::env(VIEWS_STAGE)
}
set views_dir [dict get {routed build/mlse_tile/views detailed build/mlse_tile/views_detailed \
  placed build/mlse_tile/views_placed} $stage]

source build/mlse_tile/vars.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
if {$stage eq "routed"} {
  read_db build/mlse_tile/final/6_final.odb
  read_spef build/mlse_tile/final/6_final.spef
  read_sdc flow/mlse_tile/views.sdc
  set_propagated_clock [all_clocks]
} elseif {$stage eq "detailed"} {
  read_db build/mlse_tile/5_2_route.odb
  read_spef build/mlse_tile/5_2_route.spef
  read_sdc flow/mlse_tile/views.sdc
  set_propagated_clock [all_clocks]
} else {
  read_db build/mlse_tile/3_place.odb
  read_sdc flow/mlse_tile/views.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

file mkdir $views_dir
set liberty $views_dir/mlse_tile_$corner.lib
write_timing_model -library_name mlse_tile_$corner -cell_name mlse_tile $liberty

# block OCV on the check arcs
source flow/common/model_ocv.tcl
set before [model_margins]
model_derates
add_check_ocv $liberty $before [model_margins]

# M1 to M5 are blocked over the whole tile, so the top routes across it on M6
# and above only.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/mlse_tile.lef
}
