# mlse_top hold buffers and slew repeaters on the balanced routed top,
# routed alone, in rounds until the extracted result holds
#
# The balance stage swaps Vt only. On the fourth-pass top it left three
# scan-chain steps 9 to 12 ps short of hold at FF (input_valid and
# input_data[457] and previous_data[460] on one leaf of tile 10's tap, their
# next flops on its sibling leaf, which arrives 86 ps later at FF: 38 ps
# after reconvergence), with every cell on those steps already at its
# slowest Vt, and pins far over the slew limit at SS: the reference-level
# broadcast into the three tiles at each end of the row (up to 725 ps at
# g_tile[15] ref_level[111]) and pass-through pins such as
# u_passthrough.data_out[370]/D at 368 ps. Both need a cell on the wire, so
# this stage adds buffers and routes only the nets it touched.
#
# Tile input pins are held tighter than the 320 ps limit: the tile's timing
# view sets no limit on them, but inside the tile each drives its input
# buffer through up to 51 ps more of edge (281 ps at the pin of
# ref_level[125] gave 332 ps at the buffer). Rerouting moves the slew of
# wires that this stage did not touch, since the router rips up neighbours
# where new wires cross them: between the hold stage and the slew stage of
# the fifth pass (5d58536) untouched tile pins moved by -42 to +34 ps
# (10th to 90th percentile -6 to +6 ps), and the net of ref_level[118],
# whose one far load got a repeater halfway, rose from 216 to 298 ps at
# tile 1. Hence:
# - a round selects tile pins over 230 ps and other pins over 290 ps in
#   the first round, and over 265 and 305 ps in later ones (265 ps at the
#   pin and 51 ps inside stays under 320 ps); register inputs under 3 ps of
#   hold in the first round and under 1 ps in later ones;
# - a selected net's repeater drives all of its loads over 200 ps (tile
#   pins) or 250 ps (other pins), so the loads left on the old wire are the
#   near ones;
# - after each round's route the database is extracted and read again, and
#   a further round runs on what is still over, at most three rounds.

source [file dirname [info script]]/libraries.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set started [clock seconds]
file delete -force $build/5_5_hold.odb $build/5_5_hold.spef

read_top_corners
read_db $build/5_4_balance.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Parasitics: the balance stage's extraction, whose wires its Vt swaps kept,
# in the first round; later rounds extract their own routed database in a
# session of its own, which keeps the router's patches in this one.
proc read_parasitics {spef} {
  read_spef -corner WC $spef
  read_spef -corner BC $spef
}
read_parasitics $build/5_4_balance.spef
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

# Endpoints under the given hold slack at SS or FF in either mode
# Hold within 3 ps may move below zero when neighbouring wires are rerouted;
# a buffer goes in front of each such register input until the estimate
# (the new wires without parasitics) reads 10 ps, as long as setup keeps
# 60 ps. Above 3 ps, the endpoints are left as they are: on the fourth-pass
# top about a hundred input-port registers read 5 to 8 ps at FF.
proc hold_endpoints {margin} {
  set names [dict create]
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      shift_mode
    }
    foreach corner {WC BC} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        dict set names [get_full_name [get_property $path endpoint]] 1
      }
    }
  }
  func_mode
  return [dict keys $names]
}

# Pins over the slew limit at SS
# A clock buffer input over 150 ps gets a repeater, as in the clock
# repeater stage. A data net with a tile pin over tile_limit or another pin
# over other_limit gets one repeater for its slow loads (above).
proc slow_pins {tile_limit other_limit} {
  set clock {}
  set data [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {[sta::is_clock $pin]} {
      if {$slew > 150 && [string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend clock [list [get_full_name $pin] $slew]
      }
      continue
    }
    set tile [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "mlse_tile"}]
    set limit [expr {$tile ? $tile_limit : $other_limit}]
    set group [expr {$tile ? 200 : 250}]
    if {$slew > $group} {
      dict lappend data [get_full_name [get_nets -of_objects $pin]] \
        [list [get_full_name $pin] $slew [expr {$slew > $limit}]]
    }
  }
  dict for {net items} $data {
    set over 0
    foreach item $items {
      incr over [lindex $item 2]
    }
    if {!$over} {
      dict unset data $net
    }
  }
  return [list $clock $data]
}

# A cell on a wire, driving the given load pins of one net: at a share of
# the way from the driver to the loads' centre (1 for the centre itself).
# The net and the loads may be held.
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

# The touched nets' wires go, and the router routes them alone. The router
# can stop with DRT-1231 (a pin without an access point) on a net that the
# round did not touch: previous_data[108]/SI, 5 um from the nearest new
# cell, in the fifth pass's slew stage, 41 minutes in. The pin's net then
# loses its wires too, and the router runs again, at most three times. The
# pin is read from the router's messages, which are kept in a file of their
# own.
proc route_touched {round} {
  global block reports touched
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  # Pinned, so that the routed result repeats.
  set_thread_count 12
  set log $reports/5_5_hold_route$round.log
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $reports/5_5_hold_drc$round.rpt \
      -droute_end_iter 64 -verbose 1} message]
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
    puts "hold eco: DRT-1231 at $pin, wires of [$net getName] destroyed, route again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set file [open $reports/5_5_hold.rpt w]
for {set round 1} {1} {incr round} {
  if {$round == 1} {
    set hold_names [hold_endpoints 3]
    lassign [slow_pins 230 290] slow_clock slow_data
  } else {
    set hold_names [hold_endpoints 1]
    lassign [slow_pins 265 305] slow_clock slow_data
  }
  set hold_margin [expr {$round == 1 ? 3 : 1}]
  puts $file "round $round"
  puts $file "register inputs under $hold_margin ps of hold (SS or FF, func or shift): [llength $hold_names]"
  puts $file "clock buffer inputs over 150 ps at SS: [llength $slow_clock]"
  puts $file [format "nets with tile pins over %d ps or other pins over %d ps at SS: %d" \
    [expr {$round == 1 ? 230 : 265}] [expr {$round == 1 ? 290 : 305}] [dict size $slow_data]]
  flush $file
  if {![llength $hold_names] && ![llength $slow_clock] && ![dict size $slow_data]} {
    break
  }
  if {$round > 3} {
    puts $file "left after three rounds: listed above"
    break
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -congestion_iterations 40 -allow_congestion
  global_route -start_incremental
  set touched {}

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
    set setup 1e9
    foreach item $items {
      lassign $item name slew
      lappend names $name
      set setup [expr {min($setup, [get_property [get_pins $name] slack_max])}]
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
    if {[string match clock_repeater_net* [$net getName]]} {
      $net setSigType CLOCK
      $net setDoNotTouch 1
    }
  }

  # Only the new cells move
  # A held pass-through repeater is FIRM, and so stays; the other old cells
  # are LOCKED around the legalizer and PLACED again after.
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
  flush $file

  route_touched $round
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
  write_db $build/5_5_hold.odb
  puts $file "round $round routed: [expr {[clock seconds] - $started}] s"

  exec env EXTRACT_DB=$build/5_5_hold.odb EXTRACT_SPEF=$build/5_5_hold.spef \
    openroad -exit -no_init -threads 4 [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
  read_parasitics $build/5_5_hold.spef
}
close $file

if {$round == 1} {
  file copy -force $build/5_4_balance.odb $build/5_5_hold.odb
}
puts [exec cat $reports/5_5_hold.rpt]
puts "hold eco: [expr {[clock seconds] - $started}] s"
