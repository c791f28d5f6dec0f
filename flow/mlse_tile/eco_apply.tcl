# mlse_tile swaps and slew splits of eco.tcl on the routed database

source build/mlse_tile/vars.tcl
source $::env(PLATFORM_TCL)
read_db build/mlse_tile/5_route.odb
source $::env(FASTROUTE_TCL)
source flow/mlse_tile/columns.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports build/mlse_tile/reports

# Threshold-voltage swaps
# A cell of another Vt has the same footprint and pins, so the routed wires
# stay as they are.
set file [open build/mlse_tile/5_4_eco_swaps.txt]
set count 0
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no $name or $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "eco_apply: $count cells swapped"

# Slew splits
# Each listed net's far loads move to a new SLVT BUFx6f at their centre,
# which the original net drives.
set file [open build/mlse_tile/5_4_eco_splits.txt]
set splits [split [string trim [read $file]] \n]
close $file
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set new_cells {}
set index 0
foreach line $splits {
  if {$line eq ""} continue
  lassign $line net_name loads
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength $loads] == 0} {
    error "eco_apply: split of $net_name has no net or no loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_slew_split_$index]
  set far_net [odb::dbNet_create $block eco_slew_split_net_$index]
  set x 0
  set y 0
  foreach load $loads {
    set slash [string last / $load]
    set inst [$block findInst [string range $load 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $load [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "eco_apply: $load is not on $net_name"
    }
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  puts "eco_apply: $net_name split, [llength $loads] loads to [$buffer getName]"
  incr index
}

if {[llength $new_cells]} {
  # Only the new buffers move: fill goes, every other cell is locked while
  # they are legalized, and fill returns once they are routed. Each new
  # buffer joins the slice column it stands in, as every cell does.
  remove_fillers
  settle_columns $block
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect

  # Every signal wire goes and the router starts again from the global
  # route. Routing the touched nets alone, among the others' wires, stopped
  # on the tile of 1c3b25d on an SE pin without an access point (DRT-1231),
  # far from the new buffer, as the post-route stage once did.
  global_route -congestion_iterations 30
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_thread_count $::env(MLSE_ROUTE_THREADS)
  detailed_route -output_drc $reports/5_4_route_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
}

write_db build/mlse_tile/5_4_eco.odb
