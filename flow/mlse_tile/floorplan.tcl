# mlse_tile floorplan

source build/mlse_tile/vars.tcl
read_db build/mlse_tile/synth/1_synth.odb
set block [ord::get_db_block]

# outline
# The rows stop two rows short of the north and south edges, which leaves 956
# rows. A rail on the die edge loses its vias to the straps (PDN-0195) and its
# row would float, and an even margin keeps VSS on the rails at even rows of
# the top.
source flow/common/outline.tcl
set width $tile_width
set height $tile_height
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 0.54 $width [expr {$height - 0.54}]" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# pins
# Signal pins on M5 keep clear of the supply straps that pdn.tcl centres at
# 2.700 um and 5.388 um in every 5.376 um, of the VSS edge straps at
# 0.684 um and 36.876 um, and of the VDD edge straps at 1.212 um and 36.300 um.
set strap_centres {0.684 1.212 36.300 36.876}
foreach start {2.700 5.388} {
  for {set x $start} {$x < $width} {set x [expr {$x + 5.376}]} {
    lappend strap_centres $x
  }
}

proc bus_ports {block pattern} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}\\\[(\\d+)\\\]$" $name -> index]} {
      lappend ports [list $index $name]
    }
  }
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  set names {}
  foreach port [lsort -integer -index 0 $ports] {
    lappend names [lindex $port 1]
  }
  return $names
}

proc free_tracks {layer_name width keepouts} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks {}
  foreach x [$grid getGridX] {
    set x [ord::dbu_to_microns $x]
    set clear 1
    foreach {centre half_width} $keepouts {
      if {abs($x - $centre) < $half_width} {
        set clear 0
      }
    }
    if {$clear && $x > 0.1 && $x < $width - 0.1} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Pins are spread evenly over the free tracks of one layer, in list order from
# west to east.
proc place_edge_pins {pins edge layer_name size tracks height} {
  lassign $size pin_width pin_length
  if {$edge eq "north"} {
    set y [expr {$height - $pin_length / 2.0}]
  } else {
    set y [expr {$pin_length / 2.0}]
  }
  set count [llength $pins]
  set slots [llength $tracks]
  if {$count > $slots} {
    error "$count pins on $slots free $layer_name tracks"
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $tracks [expr {int(($i + 0.5) * $slots / $count)}]]
    place_pin -pin_name [lindex $pins $i] -layer $layer_name -location "$x $y" \
      -pin_size $size
  }
}

set strap_keepout {}
foreach centre $strap_centres {
  lappend strap_keepout $centre 0.2
}

# clock in the middle of the north edge
set m5_size {0.024 0.096}
set m3_size {0.018 0.072}
set clock_track ""
foreach x [free_tracks M5 $width $strap_keepout] {
  if {$clock_track eq "" || abs($x - $width / 2) < abs($clock_track - $width / 2)} {
    set clock_track $x
  }
}
place_edge_pins core_clk north M5 $m5_size [list $clock_track] $height
set window_keepout [concat $strap_keepout [list $clock_track 0.3]]

# window on M5, north
set window_pins [concat [bus_ports $block win_data] win_valid]
place_edge_pins $window_pins north M5 $m5_size [free_tracks M5 $width $window_keepout] $height

# broadcast and test inputs on M3, north
set broadcast_pins [concat [bus_ports $block ref_level] \
  ref_load mlse_en dfe_en sel_dfe rst_n scan_en test_mode [bus_ports $block scan_in]]
place_edge_pins $broadcast_pins north M3 $m3_size [free_tracks M3 $width {}] $height

# decisions and scan outputs on M5, south
set output_pins [concat [bus_ports $block out_dec] out_valid [bus_ports $block scan_out]]
place_edge_pins $output_pins south M5 $m5_size [free_tracks M5 $width $strap_keepout] $height

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# well taps
# A tap every 25 um of each row and one at both ends keeps every cell well
# inside the kit's 30 um distance.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

write_db build/mlse_tile/2_1_floorplan.odb
