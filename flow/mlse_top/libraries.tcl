# ASAP7 views and the tile's views for the top's OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set tile_views $::env(MLSE_TILE_VIEWS)
set vt_tags {RVT R LVT L SLVT SL}

proc read_top_lefs {} {
  global platform tile_views vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(MLSE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  read_lef $tile_views/mlse_tile.lef
}

# Slow corner only: setup is closed at SS, and hold is left to the later stages.
proc read_top_liberty {} {
  global platform tile_views
  source $platform/liberty_suppressions.tcl
  foreach vt $::env(MLSE_VT) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $tile_views/mlse_tile_ss.lib
}
