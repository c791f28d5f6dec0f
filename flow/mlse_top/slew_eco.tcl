# mlse_top repeaters on slow wires into the tiles, on the routed top after the
# hold stage, routed alone
#
# The hold stage gave each net with pins over 300 ps at SS a repeater
# halfway between its driver and the slow loads. Flat timing of that top
# (scripts of b68ee2c) still found six pins inside the tiles over the
# 320 ps limit at SS, worst 386 ps at g_tile[0].u_tile/input12/A behind
# ref_level[108] at 348 ps: inside a tile the wire from the input pin to its
# input buffer adds up to 51 ps of edge (281 ps at the pin of ref_level[125]
# gave 332 ps at the buffer), and the rerouted wires came out slower than
# estimated. This stage holds tile input pins to 250 ps and other pins to
# 300 ps at SS. A net's slow loads get one SLVT BUFx12f at their centre,
# or halfway along the wire when there is one, as long as each keeps 60 ps
# of setup. On that top the tile pins over 250 ps had 139 ps of setup or
# more.

source [file dirname [info script]]/libraries.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set started [clock seconds]

read_top_corners
read_db $build/5_5_hold.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Parasitics, extracted in a session of their own, which keeps the router's
# patches in this one.
exec env EXTRACT_DB=$build/5_5_hold.odb EXTRACT_SPEF=$build/5_5_hold.spef \
  openroad -exit -no_init -threads 4 [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_spef -corner WC $build/5_5_hold.spef
read_spef -corner BC $build/5_5_hold.spef
set ::clock_tree_built 1
read_sdc $root/constraints/mlse_top.func.sdc
set_propagated_clock [all_clocks]

# Pins over the slew limit
set slow_data [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  set limit [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "mlse_tile" ? 250 : 300}]
  if {$slew > $limit} {
    dict lappend slow_data [get_full_name [get_nets -of_objects $pin]] \
      [list [get_full_name $pin] $slew [get_property $pin slack_max]]
  }
}

set file [open $reports/5_6_slew.rpt w]
puts $file "nets with tile pins over 250 ps or other pins over 300 ps at SS: [dict size $slow_data]"
if {![dict size $slow_data]} {
  close $file
  file copy -force $build/5_5_hold.odb $build/5_6_slew.odb
  puts [exec cat $reports/5_6_slew.rpt]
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
# the way from the driver to the loads' centre (1 for the centre itself). The net and the loads may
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

# Slew
dict for {net_name items} $slow_data {
  set names {}
  set line "$net_name:"
  set setup 1e9
  foreach item $items {
    lassign $item name slew slack
    lappend names $name
    set setup [expr {min($setup, $slack)}]
    append line [format " %s %.1f ps" $name $slew]
  }
  if {$setup < 60} {
    puts $file [format "%s; left: %.1f ps of setup" $line $setup]
    continue
  }
  set share [expr {[llength $names] > 1 ? 1.0 : 0.5}]
  lassign [buffer_loads $names BUFx12f_ASAP7_75t_SL hop_repeater $share] x y
  puts $file [format "%s; repeater at %.1f %.1f um" $line $x $y]
}
foreach net [$block getNets] {
  if {[string match hop_repeater_net* [$net getName]]} {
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

# The touched nets' wires go, and the router routes them alone. So do those
# of a net whose pin stopped an earlier run of this stage in the router
# (DRT-1231, below).
foreach name {{previous_data[108]$_DFF_P_/SI}} {
  lappend touched [[sta::sta_to_db_pin [get_pins $name]] getNet]
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that this stage did not touch: previous_data[108]/SI, 5 um from the
# nearest new cell, on the first run of this stage, 41 minutes in. The
# pin's net then loses its wires too, and the router runs again, at most
# three times. The pin is read from the router's messages, which are kept
# in a file of their own.
# Pinned, so that the routed result repeats.
set_thread_count 12
set log $reports/5_6_slew_route.log
for {set attempt 1} {1} {incr attempt} {
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $reports/5_6_slew_drc.rpt -droute_end_iter 64 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set pin ""
  if {[file exists $log]} {
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $stream
  }
  if {$attempt >= 3 || $pin eq ""} {
    error "detailed_route: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [sta::sta_to_db_pin [get_pins [string map {\\ {}} $pin]]]
  }
  set net [$iterm getNet]
  puts "slew eco: DRT-1231 at $pin, wires of [$net getName] destroyed, route again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/5_6_slew.odb
puts [exec cat $reports/5_6_slew.rpt]
puts "slew eco: [expr {[clock seconds] - $started}] s"
