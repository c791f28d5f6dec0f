# mlse_top repair on the routed top's extracted parasitics: clock leaves, slew, and hold in both modes

source [file dirname [info script]]/libraries.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set started [clock seconds]

read_top_corners
read_db $build/5_2_route.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Parasitics
# The constraints follow them, since the port budgets count from a register
# chosen by its clock arrival when the constraints are read.
exec env EXTRACT_DB=$build/5_2_route.odb EXTRACT_SPEF=$build/5_2_route.spef \
  openroad -exit -no_init -threads 4 [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_spef -corner WC $build/5_2_route.spef
read_spef -corner BC $build/5_2_route.spef
set ::clock_tree_built 1
read_sdc $root/constraints/mlse_top.func.sdc
set_propagated_clock [all_clocks]

set report $reports/5_3_eco.rpt
set file [open $report w]
proc slack_line {file label} {
  foreach corner {WC BC} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts $file [format "%-14s %s %s worst slack %.1f ps at %s" $label $corner \
        [dict get {max setup min hold} $side] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  flush $file
}
slack_line $file "func before"

# Hold in both modes on the extracted wires
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
proc shift_mode {} {
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}
set func_hold [worst_hold]
shift_mode
set shift_hold [worst_hold]
slack_line $file "shift before"
read_sdc $root/constraints/mlse_top.func.sdc
puts $file [format "worst hold: func %.1f ps, shift %.1f ps" $func_hold $shift_hold]

# Clock pins with a slow edge, and pins over the slew limit
# The clock pins are held to 60 ps at TT; 50 ps at SS is taken here.
proc slow_clock_drivers {} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 50} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[regexp {^clock_(trunk|centre|half|quarter|pair|tap)} [get_full_name $cell]]} continue
    dict set drivers [get_full_name $cell] 1
  }
  return [dict keys $drivers]
}
# The pins over their Liberty limit, as the timer's check lists them
proc slew_violators {} {
  global reports
  report_check_types -max_slew -violators > $reports/5_3_slew.rpt
  set pins {}
  set file [open $reports/5_3_slew.rpt]
  foreach line [split [read $file] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $file
  return $pins
}
proc slew_misses {} {
  return [llength [slew_violators]]
}
set clock_drivers [slow_clock_drivers]
set data_slews [slew_misses]
puts $file "clock drivers with pins over 50 ps at SS: [llength $clock_drivers]; pins over the slew limit: $data_slews"

# Nothing to repair
# The stage then passes the routed top on unchanged.
if {$func_hold >= 0 && $shift_hold >= 0 && ![llength $clock_drivers] && !$data_slews} {
  puts $file "no repair needed"
  close $file
  file copy -force $build/5_2_route.odb $build/5_route.odb
  puts [exec cat $report]
  puts "eco: [expr {[clock seconds] - $started}] s"
  exit
}

# Unchanged cells stay where they are
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Held repeaters
# The pass-through repeaters and their nets are held as placed, so repair
# does not reach them: a repeater whose net is over the limit becomes an
# SLVT BUFx12f (from BUFx4f; 692 ps on the last hop into stage 2), and its
# net is released, so that repair below may buffer the wire as well. With
# the larger driver alone the last hops still read up to 633 ps.
set hop_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set hop_resized 0
set released {}
foreach name [slew_violators] {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "input"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $pin] != 1} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]] \
    || [$inst getMaster] eq $hop_master} continue
  $inst setDoNotTouch 0
  $inst swapMaster $hop_master
  $inst setDoNotTouch 1
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  $net setDoNotTouch 0
  lappend released $net
  incr hop_resized
}
puts $file "held repeaters over the slew limit, resized and their nets released: $hop_resized"
# They are resized before the global route below, whose guides then fit
# their pins; resized in its incremental window, repair stopped with
# EST-0104 (inconsistent parasitics state).

# Repair works on the routed wires. A global route in the session gives the
# nets that repair changes an estimate of their own, and the extracted
# parasitics then replace the estimate on every other net. This reroutes
# the whole top in detail (about an hour on 8 threads).
remove_fillers
global_route -congestion_iterations 40 -allow_congestion
estimate_parasitics -global_routing
read_spef -corner WC $build/5_2_route.spef
read_spef -corner BC $build/5_2_route.spef

global_route -start_incremental

# Clock leaves
# On the third routed top two leaf nets of tile 10's tap (26 register clock
# pins in the north strip) were driven by long-wire buffers of the tree's
# repair that stood 110 um away, mid-height in a channel, over 164 um of M3:
# 227 ps at SS, against the 60 ps at TT that clock pins are held to. Such a
# driver moves to the middle of its sinks, so that the long wire lies above
# it, on the tree's layers. The middle is that of the sink pins themselves:
# with the cells' origins, a driver of a tile's clock pin (at the tile's
# north edge) went to the tile's south-west corner, 250 um away, and that
# pin read 868 ps of edge at FF on the top built on the tile with VDD edge
# straps, whose clock pins were the first tile pins over 50 ps here.
set dbu [expr {double([ord::microns_to_dbu 1.0])}]
foreach cell_name $clock_drivers {
  set cell [get_cells $cell_name]
  set x 0.0
  set y 0.0
  set sinks [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"]
  foreach pin $sinks {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    if {!$found} {
      error "eco: no shape of sink pin [get_full_name $pin] of $cell_name"
    }
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set inst [sta::sta_to_db_inst $cell]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
  $inst setDoNotTouch $held
  puts $file "clock driver $cell_name moved to the middle of its [llength $sinks] sinks"
}

# Data slew
# The lowest pass-through bits' last hop into stage 2 reached 692 ps at SS
# on the third routed top, where the global route's estimate had been
# within the limit.
# The held cells on a released net are released for the repair too, since
# a buffer cannot go in ahead of a held load (RSZ-3006), and held again.
set held_cells {}
foreach net $released {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_cells $inst
    }
  }
}
repair_design -slew_margin 10 -cap_margin 10
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
puts $file "pins over the slew limit after repair: [slew_misses]"

# Clock wires
# A clock driver moved to its sinks above leaves its input at the end of the
# wire that it drove before: on the routed top of 740722e, 211 um of mostly
# M5 from tile 10's tap, 327 to 593 ps of edge at SS, 60 ps late at FF. Such
# inputs, and the leaf buffers of the builder's trees whose input edge is
# over 150 ps at SS (up to 181 ps below the taps of tiles 9 and 11), get a
# repeater halfway along their input wire, on the global route's estimate of
# the moved wires. That was a stage of its own, with a route of its own,
# after this one; the hold stage still adds such a repeater where the
# extracted result needs one.
set clock_repeaters 0
foreach pin [get_pins -hierarchical */A] {
  if {![sta::is_clock $pin] || ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 150} continue
  set name [get_full_name $pin]
  set load [$block findITerm $name]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [[$load getInst] getLocation] load_x load_y
  set x [expr {($driver_x + $load_x) / 2.0 / [ord::microns_to_dbu 1.0]}]
  set y [expr {($driver_y + $load_y) / 2.0 / [ord::microns_to_dbu 1.0]}]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name clock_repeater -net_name clock_repeater_net
  $net setDoNotTouch $held
  puts $file [format "%s: %.1f ps, clock repeater at %.1f %.1f um" $name $slew $x $y]
  incr clock_repeaters
}
foreach net [$block getNets] {
  if {[string match clock_repeater_net* [$net getName]]} {
    $net setSigType CLOCK
    $net setDoNotTouch 1
  }
}
puts $file "clock buffer inputs over 150 ps at SS given a repeater: $clock_repeaters"

# Functional hold
# Global route left hold misses of up to 41 ps at FF once extracted (435
# endpoints on the second routed top, previous-cycle windows into the
# tiles). The 10 ps of margin allow for the new wires, which are routed after
# this estimate.
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
slack_line $file "func after"

# Shift hold
# The functional constraints make scan_in a false path and hold scan_en and
# test_mode at 0, so no earlier stage repairs the shift paths from scan_in,
# such as scan_in[2] into the core reset synchronizer's first stage (-69.7 ps
# at SS on the second routed top). Shift mode's differences from functional
# mode are set here, and hold is repaired again. The clocks keep their
# functional period, against which the scan paths miss setup by up to 2.9 ns,
# where the tester's 10 ns leave them over 6 ns. Setup is therefore not
# guarded in this pass, which after the functional pass finds only shift
# paths to repair.
shift_mode
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -allow_setup_violations
slack_line $file "shift after"
close $file

# Legalize new, resized and moved cells only
# A resized pass-through repeater is FIRM, which the legalizer would not
# move: it is PLACED while the others are LOCKED, and FIRM again after.
set changed {}
set firm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# Every signal wire goes and the router starts again from the global route.
# Rerouting only the nets of new, resized or moved cells stopped 58 minutes
# in on a scan-enable pin without an access point (DRT-1231) on a net that
# had not been touched, as the tile's post-route stage found before.
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
  }
}
puts "eco: [llength $changed] cells new, resized or moved, $signal_nets nets to route again"

set_thread_count $::env(MLSE_ROUTE_THREADS)
detailed_route -output_drc $reports/5_3_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/5_route.odb
puts [exec cat $report]
puts "eco: [expr {[clock seconds] - $started}] s"
