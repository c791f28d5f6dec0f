# mlse_top hold buffers and slew repeaters on the balanced routed top,
# routed alone
#
# The balance stage swaps Vt only. On the fourth-pass top it left three
# scan-chain steps 9 to 12 ps short of hold at FF (input_valid and
# input_data[457] and previous_data[460] on one leaf of tile 10's tap, their
# next flops on its sibling leaf, which arrives 86 ps later at FF: 38 ps
# after reconvergence), with every cell on those steps already at its
# slowest Vt, and one pass-through pin at 368 ps of edge at SS
# (u_passthrough.data_out[370]/D, 48 ps over the limit, behind an SLVT
# BUFx12f). Both need a cell on the wire, so this stage adds buffers and
# routes only the nets it touched.

source [file dirname [info script]]/libraries.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set started [clock seconds]

read_top_corners
read_db $build/5_4_balance.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Parasitics: the balance stage's extraction, whose wires its Vt swaps kept.
read_spef -corner WC $build/5_4_balance.spef
read_spef -corner BC $build/5_4_balance.spef
set ::clock_tree_built 1
read_sdc $root/constraints/mlse_top.func.sdc
set_propagated_clock [all_clocks]

proc shift_mode {} {
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}
proc func_mode {} {
  global root
  read_sdc $root/constraints/mlse_top.func.sdc
}

# Worst hold and setup slack at a pin over both corners and both modes
proc pin_slacks {name} {
  set pin [get_pins $name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  shift_mode
  set hold [expr {min($hold, [get_property $pin slack_min])}]
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  func_mode
  return [list $hold $setup]
}

# Endpoints under 3 ps of hold at SS or FF in either mode
# Hold within 3 ps may move below zero when neighbouring wires are rerouted;
# a buffer goes in front of each such register input until the estimate
# (the new wires without parasitics) reads 10 ps, as long as setup keeps
# 60 ps. Above 3 ps, the endpoints are left as they are: on the fourth-pass
# top about a hundred input-port registers read 5 to 8 ps at FF.
proc hold_endpoints {} {
  set names [dict create]
  foreach corner {WC BC} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 3 -sort_by_slack] {
      dict set names [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict keys $names]
}
set hold_names [hold_endpoints]
shift_mode
foreach name [hold_endpoints] {
  if {$name ni $hold_names} {
    lappend hold_names $name
  }
}
func_mode

# Pins over the slew limit
# A clock buffer input over 150 ps or a data pin over 300 ps at SS gets a
# repeater, as in the clock repeater stage. Tile input pins count too: the
# tile's timing view sets no limit on them, but inside the tile each drives
# a cell input that the 320 ps limit holds. On the fourth-pass top, 114
# nets had such loads, most of them the reference-level broadcast into the
# three tiles at each end of the row (up to 725 ps at g_tile[15]
# ref_level[111]). One repeater a net drives its slow loads, halfway between
# the driver and their centre.
set slow_clock {}
set slow_data [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  if {[sta::is_clock $pin]} {
    if {$slew > 150 && [string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend slow_clock [list [get_full_name $pin] $slew]
    }
  } elseif {$slew > 300} {
    dict lappend slow_data [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
  }
}

set file [open $reports/5_5_hold.rpt w]
puts $file "register inputs under 3 ps of hold (SS or FF, func or shift): [llength $hold_names]"
puts $file "clock buffer inputs over 150 ps at SS: [llength $slow_clock]"
puts $file "nets with data pins over 300 ps at SS: [dict size $slow_data]"
if {![llength $hold_names] && ![llength $slow_clock] && ![dict size $slow_data]} {
  close $file
  file copy -force $build/5_4_balance.odb $build/5_5_hold.odb
  puts [exec cat $reports/5_5_hold.rpt]
  exit
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -congestion_iterations 40 -allow_congestion
global_route -start_incremental

# A cell on a wire, driving the given load pins of one net: at a share of
# the way from the driver to the loads' centre. The net and the loads may
# be held.
set touched {}
proc buffer_loads {names cell prefix share} {
  global touched
  set loads {}
  foreach pin [get_pins $names] {
    lappend loads [sta::sta_to_db_pin $pin]
  }
  set net [[lindex $loads 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$driver getAvgXY] -> driver_x driver_y
  }
  set load_x 0.0
  set load_y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] -> x y
    set load_x [expr {$load_x + $x / double([llength $loads])}]
    set load_y [expr {$load_y + $y / double([llength $loads])}]
  }
  set x [expr {($driver_x + $share * ($load_x - $driver_x)) / double([ord::microns_to_dbu 1.0])}]
  set y [expr {($driver_y + $share * ($load_y - $driver_y)) / double([ord::microns_to_dbu 1.0])}]
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  set held_loads {}
  foreach load $loads {
    lappend held_loads [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location [list $x $y] \
    -buffer_name $prefix -net_name ${prefix}_net
  $net setDoNotTouch $held_net
  foreach load $loads held $held_loads {
    [$load getInst] setDoNotTouch $held
  }
  lappend touched $net [[lindex $loads 0] getNet]
  return [list $x $y]
}

# Hold
foreach name $hold_names {
  lassign [pin_slacks $name] hold setup
  set line [format "%s: hold %.1f ps, setup %.1f ps" $name $hold $setup]
  set added 0
  while {$hold < 10 && $setup > 60 && $added < 3} {
    lassign [buffer_loads [list $name] BUFx2_ASAP7_75t_R hold_buffer 0.9] x y
    incr added
    lassign [pin_slacks $name] hold setup
    append line [format "; buffer at %.1f %.1f um: hold %.1f ps, setup %.1f ps" $x $y $hold $setup]
  }
  if {!$added} {
    append line "; left: setup too short for a buffer"
  }
  puts $file $line
}

# Slew
foreach item $slow_clock {
  lassign $item name slew
  lassign [buffer_loads [list $name] BUFx12f_ASAP7_75t_L clock_repeater 0.5] x y
  puts $file [format "%s: %.1f ps, clock repeater at %.1f %.1f um" $name $slew $x $y]
}
dict for {net_name items} $slow_data {
  set names {}
  set line "$net_name:"
  foreach item $items {
    lassign $item name slew
    lappend names $name
    append line [format " %s %.1f ps" $name $slew]
  }
  lassign [buffer_loads $names BUFx12f_ASAP7_75t_SL hop_repeater 0.5] x y
  puts $file [format "%s; repeater at %.1f %.1f um" $line $x $y]
}
foreach net [$block getNets] {
  if {[string match hop_repeater_net* [$net getName]]} {
    $net setDoNotTouch 1
  }
  if {[string match clock_repeater_net* [$net getName]]} {
    $net setSigType CLOCK
    $net setDoNotTouch 1
  }
}

# Only the new cells move
# A held pass-through repeater is FIRM, and so stays; the other old cells are
# LOCKED around the legalizer and PLACED again after.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend new_cells $inst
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
check_placement -verbose
global_connect
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $file [format "%s (%s) at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file

# The touched nets' wires go, and the router routes them alone
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# Pinned, so that the routed result repeats.
set_thread_count 12
detailed_route -output_drc $reports/5_5_hold_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/5_5_hold.odb
puts [exec cat $reports/5_5_hold.rpt]
puts "hold eco: [expr {[clock seconds] - $started}] s"
