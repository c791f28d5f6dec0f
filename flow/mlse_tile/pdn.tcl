# mlse_tile supply grid

source build/mlse_tile/vars.tcl
read_db build/mlse_tile/2_1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M5 straps are the tile's supply pins, and the top reaches them with via
# stacks from above. Each rail has a 0.216 um strap every 5.376 um (112 M5
# tracks), VSS 2.688 um east of VDD, centred on M5 tracks from 2.700 um;
# floorplan.tcl keeps those tracks free of signal pins. The first routed tile
# had a strap of each rail every 10.8 um and dropped 3.7 mV (0.53%) at a
# group of clock buffers midway between two VDD straps, against the tile's
# 0.4% (2.8 mV at 0.7 V); nearly all of it was along the M1 and M2 rails and
# in the V2 to V4 stacks, which this pitch halves.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 2.472 -pitch 5.376 -offset 2.700 \
  -starts_with POWER

# VSS edge straps
# With the last VSS strap 5.3 um from each side, the rail ends were fed from
# one side only, and the second routed tile dropped 3.16 mV (0.452%) on VSS
# at the east edge. A VSS strap near each side feeds them from both.
add_pdn_stripe -grid tile -layer M5 -width 0.216 -pitch 36.192 -offset 0.684 -nets VSS

# VDD edge straps
# The last VDD strap was 2.6 um from each side, so the VDD rail ends were fed
# from one side only; with the DFE alone the release tile dropped 3.23 mV
# (0.461%) on VDD at the root buffer of a DFE clock gate 2 um east of it. A
# VDD strap on the M5 track 1.212 um from each side, inside the VSS edge
# strap, feeds them from both.
add_pdn_stripe -grid tile -layer M5 -width 0.216 -pitch 35.088 -offset 1.212 -nets VDD
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# Supply pins only on the M5 straps. pdngen also puts pin shapes where the
# M1 and M2 rails meet the east and west edges, which the top never uses.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach strap $straps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m5 {*}$strap
    $bpin setPlacementStatus FIRM
  }
  puts "$net_name: [llength $straps] M5 strap pins"
}

write_db build/mlse_tile/2_2_pdn.odb
