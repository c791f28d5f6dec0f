# mlse_tile placement

source build/mlse_tile/vars.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(WC_LIB_FILES) {
  read_liberty $lib
}
read_db build/mlse_tile/2_4_regions.odb
source $::env(SET_RC_TCL)

# constraints
# The stage stops on an SDC name that matches nothing, on an endpoint that no
# clock reaches and on a port without a delay.
utl::teeStringBegin
read_sdc constraints/mlse_tile.func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {STA-\d+\] [^\n]*not found} $sdc_messages]} {
  error "the SDC names objects that the netlist lacks"
}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
  -no_output_delay -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked paths"
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
file mkdir build/mlse_tile/reports

source flow/mlse_tile/columns.tcl

set block [ord::get_db_block]

# global placement
# Synthesis buffers go first so that repair can buffer the placed nets, and
# every port gets its own buffer at the edge.
remove_buffers
buffer_ports
settle_columns $block

# The target density is the fullest column's plus 0.15. Packed tighter, the
# shared column fills up under the north pins and its registers end up out of
# the legalizer's reach. The placer's routability mode is left off, because
# with the columns it never reached its congestion target and reverted to a
# half-spread placement.
set fullest 0.0
foreach group [$block getGroups] {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set boundary [lindex [[$group getRegion] getBoundaries] 0]
  set fullest [expr {max($fullest, $area / ([$boundary getDX] * double([$boundary getDY])))}]
}
set density [expr {min(0.95, $fullest + 0.15)}]
puts [format "fullest column %.1f%%, target density %.2f" [expr {100 * $fullest}] $density]
global_placement -timing_driven -density $density

# scan chains
set ::env(SCAN_REPORT_DIR) build/mlse_tile/reports
source flow/common/scan_stitch.tcl

# scan port buffers
# The scan ports had no loads when buffer_ports ran, so each gets its port
# buffer here, at its pin. insert_buffer crashes on a port net, hence odb.
# The names carry no brackets: sign-off's extraction lost the nets of a
# buffer named scan_in[0]_buffer.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index]} {
    continue
  }
  set net [$bterm getNet]
  set buffered [odb::dbNet_create $block scan_${direction}_${index}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
  } else {
    $bterm disconnect
    $bterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $port_buffer_master scan_${direction}_${index}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$port_buffer_master getHeight]))}]
  $buffer setLocation [$pin xMin] $y
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# repair
# Slew and load first, then the few add-compare-select and slicer paths that
# placement leaves short at SS. Hold waits for the clock tree.
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# legalization
settle_columns $block
detailed_placement
# No mirroring pass: four runs of optimize_mirroring on the same database gave
# three placements, one or two of some 14,220 mirrored cells apart, so the
# stages after it could not be rebuilt as recorded.
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net has cells or shapes that its grid does not reach"
  }
}
estimate_parasitics -placement

write_db build/mlse_tile/3_place.odb
write_def build/mlse_tile/3_place.def

# reports at SS
# Clocks are still ideal, so the figures leave out skew and the tree's
# insertion delay.
set report build/mlse_tile/reports/3_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $report

set cells 0
set slvt 0
set scan 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]]} {
    incr scan
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $report a]
puts $summary [format "cells %d, scan flops %d, SLVT %d (%.1f%%)" $cells $scan $slvt \
  [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area %.1f um2 in %.1f um2 of core, %.1f%%" $cell_area $core_area \
  [expr {100.0 * $cell_area / $core_area}]]
close $summary

# picture, cells coloured by slice column
set cells [open build/mlse_tile/reports/3_place_cells.txt w]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  set name [expr {$group eq "NULL" ? "none" : [$group getName]}]
  set box [$inst getBBox]
  puts $cells [format "%s %.3f %.3f %.3f %.3f" $name [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set die [$block getDieArea]
puts $cells [format "die 0 0 %.3f %.3f" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
close $cells
exec $::env(PYTHON_EXE) flow/mlse_tile/picture.py build/mlse_tile/reports/3_place_cells.txt \
  build/mlse_tile/reports/3_place.png
