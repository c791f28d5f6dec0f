# mlse_tile abstract and timing views

# One corner a session, named by VIEWS_CORNER (ss or ff). With both corners
# loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set corner_libs [dict get {ss WC_LIB_FILES ff BC_LIB_FILES} $corner]

source build/mlse_tile/vars.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
set source build/mlse_tile/3_place.odb
if {[info exists ::env(VIEWS_SOURCE)]} {
  set source $::env(VIEWS_SOURCE)
}
read_db $source
read_sdc flow/mlse_tile/views.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

file mkdir build/mlse_tile/views
write_timing_model -library_name mlse_tile_$corner -cell_name mlse_tile \
  build/mlse_tile/views/mlse_tile_$corner.lib

# M1 to M5 are blocked over the whole tile, so the top routes across it on M6
# and above only.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers build/mlse_tile/views/mlse_tile.lef
}
