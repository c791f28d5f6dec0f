# mlse_top repeaters on slow clock wires and stronger held repeaters on slow
# pass-through wires of the routed top, routed alone

source [file dirname [info script]]/libraries.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set started [clock seconds]

read_top_corners
read_db $build/5_route.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Parasitics
exec env EXTRACT_DB=$build/5_route.odb EXTRACT_SPEF=$build/5_3_clock.spef \
  openroad -exit -no_init -threads 4 [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_spef -corner WC $build/5_3_clock.spef
read_spef -corner BC $build/5_3_clock.spef
set ::clock_tree_built 1
read_sdc $root/constraints/mlse_top.func.sdc
set_propagated_clock [all_clocks]

# Slow clock wires
# The eco stage moved two leaf drivers of tile 10's tap from mid-channel to
# their sinks in the north strip, which left their inputs at the end of
# 211 um of mostly M5 from the tap tree's root: 327 and 367 ps of edge at SS
# into a BUFx16f, 40 ps of delay each, and their registers (input ports of
# tile 10) 60 ps late at FF and 14 ps short of hold. A clock buffer whose
# input edge is over 150 ps at SS gets a repeater halfway along its input
# wire.
set slow {}
foreach pin [get_pins -hierarchical */A] {
  if {![sta::is_clock $pin] || ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > 150} {
    lappend slow [list [get_full_name $pin] $slew]
  }
}
# Slow pass-through wires
# The pass-through repeaters are held as placed, and the eco stage made
# those over the 320 ps limit SLVT BUFx12f; rerouted, other last hops came to
# 321 to 381 ps at SS, and three first hops, driven by the held INVx4, kept
# up to 341 ps, as did a last hop that repair had buffered (381 ps). A
# buffer or inverter driving a load over 290 ps at SS becomes an SLVT BUFx12f
# or INVx8; where it already is one, or is a register, a load over 300 ps
# gets a repeater halfway along its wire, as a clock wire does.
set stronger [dict create BUF BUFx12f_ASAP7_75t_SL INV INVx8_ASAP7_75t_SL]
set held_drivers [dict create]
set slow_data {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 290} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set kind [string range [[$inst getMaster] getName] 0 2]
  if {[dict exists $stronger $kind] && [[$inst getMaster] getName] ne [dict get $stronger $kind]} {
    dict set held_drivers [$inst getName] [list $inst [dict get $stronger $kind] [get_full_name $pin] $slew]
  } elseif {$slew > 300} {
    lappend slow_data [list [get_full_name $pin] $slew]
  }
}

set file [open $reports/5_3_clock.rpt w]
puts $file "clock buffer inputs over 150 ps at SS: [llength $slow]"
puts $file "drivers of pins over 290 ps at SS: [dict size $held_drivers]"
puts $file "wires with loads over 300 ps at SS and no stronger driver: [llength $slow_data]"
if {![llength $slow] && ![dict size $held_drivers] && ![llength $slow_data]} {
  close $file
  file copy -force $build/5_route.odb $build/5_3_clock.odb
  puts [exec cat $reports/5_3_clock.rpt]
  exit
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The drivers are resized ahead of the global route, whose guides then
# fit their pins.
set touched {}
dict for {name item} $held_drivers {
  lassign $item inst master pin slew
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
  puts $file [format "%s: %.1f ps, %s now %s" $pin $slew $name $master]
}

remove_fillers
global_route -congestion_iterations 40 -allow_congestion
global_route -start_incremental
foreach item $slow {
  lassign $item name slew
  set load [[ord::get_db_block] findITerm $name]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [[$load getInst] getLocation] load_x load_y
  set x [expr {($driver_x + $load_x) / 2.0 / [ord::microns_to_dbu 1.0]}]
  set y [expr {($driver_y + $load_y) / 2.0 / [ord::microns_to_dbu 1.0]}]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name clock_repeater -net_name clock_repeater_net
  $net setDoNotTouch 1
  lappend touched $net [$load getNet]
  puts $file [format "%s: %.1f ps, repeater at %.1f %.1f um" $name $slew $x $y]
}
foreach item $slow_data {
  lassign $item name slew
  set load [[ord::get_db_block] findITerm $name]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [[$load getInst] getLocation] load_x load_y
  set x [expr {($driver_x + $load_x) / 2.0 / [ord::microns_to_dbu 1.0]}]
  set y [expr {($driver_y + $load_y) / 2.0 / [ord::microns_to_dbu 1.0]}]
  set held_load [[$load getInst] isDoNotTouch]
  [$load getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name hop_repeater -net_name hop_repeater_net
  $net setDoNotTouch 1
  [$load getInst] setDoNotTouch $held_load
  lappend touched $net [$load getNet]
  puts $file [format "%s: %.1f ps, repeater at %.1f %.1f um" $name $slew $x $y]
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

# Only the repeaters and the resized drivers move
# A resized pass-through repeater is FIRM, which the legalizer would not
# move: it is PLACED while the others are LOCKED, and FIRM again after.
set new_cells {}
set firm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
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
global_connect
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $file [format "%s at %.1f %.1f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file

# The touched nets' wires go, and the router routes them alone
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count $::env(MLSE_ROUTE_THREADS)
detailed_route -output_drc $reports/5_3_clock_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/5_3_clock.odb
puts [exec cat $reports/5_3_clock.rpt]
puts "clock eco: [expr {[clock seconds] - $started}] s"
