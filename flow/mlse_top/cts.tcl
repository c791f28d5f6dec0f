# mlse_top clock trees and timing repair at both corners

source [file dirname [info script]]/libraries.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set started [clock seconds]

read_top_corners
read_db $build/3_place.odb
source $platform/setRC.tcl
read_sdc $root/constraints/mlse_top.func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Routing layers
# Signals may use M2 to M7, and the clock M5 to M7. Over the tiles only M6
# and M7 are free, since each tile keeps M1 to M5 for itself. On the first
# routed top, clock nets between two channels went down a channel on M5 and
# along the south strip on M4 (300 um for 143 um), which put 450 ps on the
# tree after routing; without M4 every east-west clock wire runs on M6.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Scan enable and test mode
# Functional constraints hold scan_en and test_mode at 0, so repair left
# scan_en one net of over 3,700 loads, and test_mode one wire across the die
# (1.2 ns of slew at sign-off on the first routed top). Repair sees both as
# signals while the constants are lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Clock wires
# The platform estimates every clock wire at 51 ohm/um. The trunks along the
# north strip run on M6 and M7 at under 20 ohm/um, and the tree builder
# sizes its buffers from this estimate.
set_wire_rc -clock -layers {M5 M6}

# core_clk tree
# A trunk runs from the port at the north-east corner along the north strip
# to the die's centre, and a balanced binary tree spreads from there to a tap
# over each tile's clock pin, with equal branches of 176, 88, 44 and 22 um and
# the same buffer at every node. Each tap net feeds its tile's clock pin and
# the top's flops within half a pitch of the tile (the end columns go with
# tiles 0 and 15), and the tree builder builds only below the taps. There it
# reads the tile pin's insertion delay from the tile's Liberty and delays the
# flops' branch to match, so that a top flop is clocked with the tile flops
# it talks to. The stock tree from the port had put the port registers 550 to
# 718 ps after the port at SS.
source $root/flow/common/outline.tcl
set node_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set node_width [ord::dbu_to_microns [$node_master getWidth]]
set tree_nets {}
set tree_cells {}
proc add_node {name x y input} {
  global block node_master node_width tree_nets tree_cells
  set inst [odb::dbInst_create $block $node_master $name]
  set x [expr {round(($x - $node_width / 2) / 0.054) * 0.054}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend tree_nets $output
  lappend tree_cells $inst
  return $output
}

set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]
set tile_top [expr {$south_strip + $tile_height}]
set node_y [expr {$tile_top + 9.18}]
set tap_y [expr {$tile_top + 1.35}]
set tap_x {}
for {set k 0} {$k < $tile_count} {incr k} {
  lappend tap_x [expr {$west_end + $k * $tile_pitch + $tile_width / 2}]
}
set centre [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]

# trunk, about 120 um a stage
set net $clock_net
set trunk_start [expr {$die_width - 6.0}]
set stages 3
for {set i 0} {$i < $stages} {incr i} {
  set x [expr {$trunk_start - $i * ($trunk_start - $centre) / $stages}]
  set net [add_node clock_trunk_$i $x $node_y $net]
}

# balanced tree
set centre_net [add_node clock_centre $centre $node_y $net]
set level [list [list $centre $centre_net]]
foreach {name span repeated} {half 8 1 quarter 4 0 pair 2 0 tap 1 0} {
  set branch [expr {$span * $tile_pitch / 2}]
  set next {}
  foreach node $level {
    lassign $node x input
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $branch}]
      set tag [expr {int(($child_x - $west_end) / $tile_pitch)}]
      set drive $input
      if {$repeated} {
        set drive [add_node clock_${name}_mid_$tag [expr {$x + $side * $branch / 2}] $node_y $input]
      }
      set y [expr {$name eq "tap" ? $tap_y : $node_y}]
      lappend next [list $child_x [add_node clock_${name}_$tag $child_x $y $drive]]
    }
  }
  set level $next
}
if {[llength $level] != $tile_count} {
  error "balanced tree ends in [llength $level] taps, not $tile_count"
}

set tap_nets [lmap node $level {lindex $node 1}]

# Sinks to their taps
set sink_tap [dict create]
set moved 0
foreach iterm $sinks {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set k [expr {int(($x - $west_end + $channel_width / 2) / $tile_pitch)}]
  set k [expr {max(0, min($tile_count - 1, $k))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $k]
  dict set sink_tap [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] $k
  incr moved
}
puts "core_clk tree: [llength $tree_cells] buffers, $moved sinks on [llength $tap_nets] taps"

# global_connect skips a kept cell, so the tree's supply pins are joined
# before it is marked.
detailed_placement
global_connect
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  if {$net ni $tap_nets} {
    $net setDoNotTouch 1
  }
}

# Leaf trees below the taps, and the pclk tree
# Leaves take at most 16 sinks within 20 um, as in the tile. pclk clocks the
# APB slave's 63 flops, which stand with the register block over tile 11,
# 190 um from the port. Its stock tree drove them seven to a net from its
# third level, with 179 ps of slew at TT against the kit's 60 ps, so it gets
# the same leaves. The builder's own leg buffers (-distance_between_buffers)
# would stand over the tiles, where there are no rows, and on a trial were
# legalized into the strips with up to 640 ps of slew at TT, so long legs get
# their buffers from repair_clock_nets instead. Those sit on single legs,
# which the leaf balancing below evens out.
repair_clock_inverters
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] [$pclk_net getName]] \
  -sink_clustering_enable -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 150
detailed_placement
estimate_parasitics -placement

# Leaf balancing
# The taps are within 2 ps of each other, but the builder's trees below them
# are not: on the first trial the top's registers lay 607 to 765 ps from the
# port at SS, the taps with dense clusters (the monitor and the controller
# over tile 10) or south-strip flops 260 um away being the latest. The
# registers of each clock net that are clocked more than 13 ps before those
# of the latest net get a buffer between them and their driver, in rounds,
# until none are. The target stays that of the first round, and 13 ps is
# half a BUFx4's delay at SS, so that no net ends further from it. Each
# buffer stands at the middle of the flops it drives.
proc register_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "mlse_tile"} continue
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "core_clk"} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] \
      [list $pin [get_property $pin arrival_max_rise]]
  }
  return $groups
}
set dbu [expr {double([ord::microns_to_dbu 1.0])}]
set balance_buffers 0
for {set round 0} {$round < 15} {incr round} {
  set groups [register_groups]
  set means [dict create]
  dict for {net members} $groups {
    set arrivals [lmap member $members {lindex $member 1}]
    dict set means $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set delayed 0
  dict for {net members} $groups {
    if {$latest - [dict get $means $net] <= 13} continue
    set pins [lmap member $members {lindex $member 0}]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name clock_balance -net_name clock_balance_net
    incr balance_buffers
    incr delayed
  }
  puts [format "leaf balancing round %d: target %.1f ps, latest %.1f ps, %d nets delayed" $round $latest \
    [tcl::mathfunc::max {*}[dict values $means]] $delayed]
  if {!$delayed} break
  estimate_parasitics -placement
}
foreach net [$block getNets] {
  if {[string match clock_balance_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "leaf balancing: $balance_buffers buffers"
detailed_placement
estimate_parasitics -placement
report_cts -out_file $reports/4_cts_tree.rpt

# Arrivals by tap
# The latest rising edge at SS at each register and tile pin, for the spread
# between taps and within each.
set tap_report [open $reports/4_1_taps.rpt w]
puts $tap_report [format "%4s %6s %8s %8s %8s %10s" tap flops min mean max "tile pin"]
set tap_arrivals [dict create]
set tile_pin_arrival [dict create]
foreach pin [all_registers -clock_pins] {
  set inst_name [get_name [get_cells -of_objects $pin]]
  if {![dict exists $sink_tap $inst_name]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "mlse_tile"} {
    dict set tile_pin_arrival [dict get $sink_tap $inst_name] $arrival
  } else {
    dict lappend tap_arrivals [dict get $sink_tap $inst_name] $arrival
  }
}
for {set k 0} {$k < $tile_count} {incr k} {
  set values [dict get $tap_arrivals $k]
  puts $tap_report [format "%4d %6d %8.1f %8.1f %8.1f %10.1f" $k [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [dict get $tile_pin_arrival $k]]
}
close $tap_report
puts [exec cat $reports/4_1_taps.rpt]

# Clock nets stay as built
# Repair after the tree may only size data paths. Its long-wire buffers on a
# leaf net delay that leaf's registers by tens of ps.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
if {$clock_nets < 100} {
  error "only $clock_nets clock nets found after the tree"
}
puts "clock nets held: $clock_nets"
write_db $build/4_1_tree.odb

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/mlse_top.func.sdc
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/4_1_tree_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_1_tree_hold.rpt

# Repair
# Setup is closed at SS and hold at both corners, with 5 ps of hold margin
# for the wires still to come.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin 5

detailed_placement
# No mirroring pass, which does not repeat from run to run (see the tile's
# place.tcl).
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/4_cts.odb

# Reports
# The tile pins' arrival is shown with the insertion delay that the tile's
# Liberty adds behind them.
set report $reports/4_cts.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts [exec head -4 $report]
puts "cts: [expr {[clock seconds] - $started}] s"
