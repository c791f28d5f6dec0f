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
# wires that a round did not touch, since the router rips up neighbours
# where new wires cross them: between the hold stage and the slew stage of
# the fifth pass (5d58536) untouched tile pins moved by -42 to +34 ps
# (10th to 90th percentile -6 to +6 ps), and the net of ref_level[118],
# whose one far load got a repeater halfway, rose from 216 to 298 ps at
# tile 1. So the stage runs in rounds, each in a session of its own on the
# extracted result of the one before, and a round with nothing to do passes
# its database on:
#
# =====  ====  =====================  ======================
# Round  Hold  Tile pins over (ps)    Other pins over (ps)
# =====  ====  =====================  ======================
# 1      3 ps  250                    290
# 2      1 ps  265                    305
# 3      1 ps  265                    305
# =====  ====  =====================  ======================
#
# A net's repeater drives every load over 200 ps (tile pins) or 250 ps
# (other pins), at their centre, so that the loads left on the old wire are
# the near ones; a net with one such load gets it halfway. 265 ps at a tile
# pin and 51 ps inside stays under 320 ps. In the scripts of 740722e round 1
# held tile pins to 300 ps with a repeater halfway and round 2 to 250 ps
# (130 and 80 nets, 43 and 39 minutes); here that is one round, since the
# tiles' inputs now have a slew limit of their own in the flow's earlier
# stages (flow/mlse_top/tile_limits.py), which leaves this stage the pins
# that rerouting moves. The one-round trial of 0939796 (260 nets) left
# 165 violations because its router ran a second time in the same session
# after DRT-1231; routed again in a new session the same database reached 0,
# which the route below does.
#
# Round 1 takes other pins over 290 ps, 15 ps under the later rounds, since on
# the top of 3bd07fb/82ff089 its route moved u_passthrough.data_out[375]/D,
# which it had left at 295.5 ps, to 313.7 ps, and round 2 then routed for
# that pin and the two that round 1 had left for setup (below). On that
# top's final files hop_7_382/A read 299.8 ps on this stage's extraction and
# 299.7 ps on sign-off's, so the margin is for the wires that a route moves,
# not for the extraction.

source [file dirname [info script]]/libraries.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set started [clock seconds]
set round $::env(HOLD_ROUND)
set input [expr {$round == 1 ? "$build/5_4_balance" : "$build/5_5_hold_[expr {$round - 1}]"}]
set output $build/5_5_hold_$round
file delete -force $output.odb $output.spef

read_top_corners
read_db $input.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Parasitics: the balance stage's extraction, whose wires its Vt swaps kept,
# in the first round, and the round before's in the others.
read_spef -corner WC $input.spef
read_spef -corner BC $input.spef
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

# Worst hold and setup slack of each pin over both corners and both modes,
# as a dictionary of {hold setup} by pin name. The pins are read in one
# mode and then the other, since each switch to the functional mode reads
# its constraints again and so updates all timing: on the balanced top of
# 3bd07fb/82ff089 one switch took about 15 s, and switching for each pin
# and step took round 1 about 20 minutes on its 32 endpoints.
proc pin_slacks {names} {
  set slacks [dict create]
  foreach name $names {
    set pin [get_pins $name]
    dict set slacks $name [list [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  shift_mode
  foreach name $names {
    set pin [get_pins $name]
    lassign [dict get $slacks $name] hold setup
    dict set slacks $name [list [expr {min($hold, [get_property $pin slack_min])}] \
      [expr {min($setup, [get_property $pin slack_max])}]]
  }
  func_mode
  return $slacks
}

# Endpoints under the given hold slack at SS or FF in either mode
# Hold within a few ps may move below zero when neighbouring wires are
# rerouted; a buffer goes in front of each such register input until the
# estimate (the new wires without parasitics) reads 10 ps, as long as setup
# keeps 60 ps. Round 1 takes the endpoints under 3 ps, the later rounds
# those under 1 ps. Above that the endpoints are left as they are: on the
# fourth-pass top about a hundred input-port registers read 5 to 8 ps at FF.
# The endpoints are found after the round's repeaters are in (see below).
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
# over other_limit gets one repeater for its loads over tile_group or
# other_group.
proc slow_pins {tile_limit other_limit tile_group other_group} {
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
    set group [expr {$tile ? $tile_group : $other_group}]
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
# cell, in the fifth pass's slew stage, 41 minutes in. The pin is then
# added to a list, whose nets lose their wires too, and the round runs
# again in a new session (flow/mlse_top.mk): run again in the same session,
# the router left violations that it never resolved.
set access_list $reports/5_5_hold_access.txt
proc route_touched {} {
  global block reports touched access_list round
  if {[file exists $access_list]} {
    set stream [open $access_list]
    foreach name [split [string trim [read $stream]] \n] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [sta::sta_to_db_pin [get_pins [string map {\\ {}} $name]]]
      }
      lappend touched [$iterm getNet]
    }
    close $stream
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $::env(MLSE_ROUTE_THREADS)
  set log $reports/5_5_hold_route$round.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $reports/5_5_hold_drc$round.rpt \
    -droute_end_iter 64 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      set list [open $access_list a]
      puts $list $pin
      close $list
      puts "hold eco: DRT-1231 at $pin, round $round to run again"
      exit 3
    }
  }
  close $stream
  error "detailed_route: $message"
}

set file [open $reports/5_5_hold_$round.rpt w]
if {$round == 1} {
  set hold_margin 3
  lassign [slow_pins 250 290 200 250] slow_clock slow_data
  lassign [slow_pins 265 295 200 250] -> over_limits
} else {
  set hold_margin 1
  lassign [slow_pins 265 305 200 250] slow_clock slow_data
}
set hold_names [hold_endpoints $hold_margin]
puts $file "round $round"
puts $file "register inputs under $hold_margin ps of hold (SS or FF, func or shift): [llength $hold_names]"
puts $file "clock buffer inputs over 150 ps at SS: [llength $slow_clock]"
puts $file "nets with pins over the round's slew threshold at SS: [dict size $slow_data]"
flush $file
if {![llength $hold_names] && ![llength $slow_clock] && ![dict size $slow_data]} {
  close $file
  file copy -force $input.odb $output.odb
  file copy -force $input.spef $output.spef
  puts [exec cat $reports/5_5_hold_$round.rpt]
  exit
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -congestion_iterations 40 -allow_congestion
global_route -start_incremental
set touched {}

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
  # A net whose loads have under 60 ps of setup keeps its wire in round 1,
  # since the repeater adds its own delay, unless a pin of it is over the
  # limits that sign-off and flat timing hold (265 ps at a tile pin, where
  # the tile's input buffer sees up to 51 ps more, and 295 ps elsewhere,
  # 10 ps under the later rounds' 305 ps). Such a net gets its repeater
  # whatever the setup, and the final stage's setup swaps follow: on the top
  # of 144d143 round 1 left g_tile[15] win_data[92] at 368.6 ps (59.7 ps of
  # setup) and hop_3_382/A at 363.0 ps (53.9 ps), which round 2 then had to
  # route. On the top of 3bd07fb/82ff089 it left u_passthrough.hop_7_384/A
  # and data_out[384]/D at 304.1 and 304.8 ps (58.9 ps of setup), which its
  # route took over 305 ps, and their 58.9 ps was the slack of a path
  # through the next hop's wire at 321.9 ps: once round 1's repeater was on
  # that wire the same pins read 153.8 ps of setup.
  if {$setup < 60 && $round == 1 && ![dict exists $over_limits $net_name]} {
    puts $file [format "%s; left: %.1f ps of setup" $line $setup]
    continue
  }
  if {$setup < 60} {
    append line [format "; %.1f ps of setup" $setup]
  }
  set share [expr {[llength $names] > 1 ? 1.0 : 0.5}]
  lassign [buffer_loads $names BUFx12f_ASAP7_75t_SL hop_repeater $share] x y
  puts $file [format "%s; repeater at %.1f %.1f um" $line $x $y]
}
# Hold, after the repeaters
# A clock repeater delays the registers of its leaf, and a register that
# captures there loses that much hold. On the top of 144d143 round 1 found
# hold before its 21 clock repeaters (on leaves of taps 8 and 9 and two
# drivers of tile 10's tap), and four registers below three of them
# (clock_repeater26325, 26326 and 26341), which read 5.9 to 9.9 ps then
# (previous_data[418]/SI, ref_level[27] and [29] of the east broadcast,
# u_monitor.step_down[2]/SI), read -3.0 to +0.9 ps after its route, which
# cost round 2 its route. The endpoints are therefore found here, with the
# new cells in the timing graph (their new wires without parasitics).
set hold_names [hold_endpoints $hold_margin]
puts $file "register inputs under $hold_margin ps of hold after the repeaters: [llength $hold_names]"
# Each endpoint gets a buffer in front of it while its hold reads under
# 10 ps and its setup over 60 ps, at most three; all endpoints take a step
# together, and their slacks are read again after each step.
set lines [dict create]
set added [dict create]
set pending {}
foreach name $hold_names {
  # Output ports
  # An output port's hold counts from the port registers' mean clock
  # arrival, so a port register that a repeater made early misses it, and
  # the cure is that register's clock, which the final stage's clock
  # balance and hold swaps work on. On the top of 3bd07fb dec_data[124]
  # came up here once round 1's clock repeaters were in, and the stage
  # stopped on it, since a buffer goes in front of a register pin only.
  if {[llength [get_ports -quiet $name]]} {
    dict set lines $name "$name: output port, left to the final stage"
    continue
  }
  lappend pending $name
  dict set added $name 0
}
set slacks [pin_slacks $pending]
foreach name $pending {
  lassign [dict get $slacks $name] hold setup
  dict set lines $name [format "%s: hold %.1f ps, setup %.1f ps" $name $hold $setup]
}
for {set step 1} {$step <= 3 && [llength $pending]} {incr step} {
  set next {}
  foreach name $pending {
    lassign [dict get $slacks $name] hold setup
    if {$hold < 10 && $setup > 60} {
      lassign [buffer_loads [list $name] BUFx2_ASAP7_75t_R hold_buffer 0.9] x y
      dict incr added $name
      dict append lines $name [format "; buffer at %.1f %.1f um" $x $y]
      lappend next $name
    }
  }
  set pending $next
  if {[llength $pending]} {
    set slacks [pin_slacks $pending]
    foreach name $pending {
      lassign [dict get $slacks $name] hold setup
      dict append lines $name [format ": hold %.1f ps, setup %.1f ps" $hold $setup]
    }
  }
}
foreach name $hold_names {
  set line [dict get $lines $name]
  if {[dict exists $added $name] && ![dict get $added $name]} {
    append line "; left: setup too short for a buffer"
  }
  puts $file $line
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

route_touched
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $output.odb
close $file

# Parasitics for the next round, extracted in a session of their own, which
# keeps the router's patches in this one.
exec env EXTRACT_DB=$output.odb EXTRACT_SPEF=$output.spef \
  openroad -exit -no_init -threads 4 [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
puts [exec cat $reports/5_5_hold_$round.rpt]
puts "hold eco round $round: [expr {[clock seconds] - $started}] s"
