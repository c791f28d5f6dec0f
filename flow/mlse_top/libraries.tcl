# ASAP7 views and the tile's views for the top's OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set tile_views $::env(MLSE_TILE_VIEWS)
set vt_tags {RVT R LVT L SLVT SL}

# The tile's timing view of a corner. The flow's stages read the copy with a
# slew limit on each tile input (flow/mlse_top/tile_limits.py, in
# MLSE_TILE_LIMITS), so that repair holds the tile's inputs as it holds a
# cell's; other sessions read the view as written.
proc tile_liberty {corner} {
  global tile_views
  if {[info exists ::env(MLSE_TILE_LIMITS)]} {
    set lib $::env(MLSE_TILE_LIMITS)/mlse_tile_$corner.lib
    if {![file exists $lib]} {
      error "tile view with input slew limits missing: $lib"
    }
    return $lib
  }
  return $tile_views/mlse_tile_$corner.lib
}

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
  read_liberty [tile_liberty ss]
}

# Both corners, for the stages from the clock tree on: SS with the tile's slow
# view and FF with its fast view.
proc read_top_corners {} {
  global platform tile_views
  source $platform/liberty_suppressions.tcl
  define_corners WC BC
  foreach {corner kit tile} {WC SS ss BC FF ff} {
    foreach vt $::env(MLSE_VT) {
      # The kit has two FF views of the RVT simple cells. The tile's corners
      # read the 211120 one only, and so does the top.
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2*.lib*]] {
        if {[string match *_250407.* $lib]} continue
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner [tile_liberty $tile]
  }
}
