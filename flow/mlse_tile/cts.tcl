# mlse_tile clock tree and timing repair

source build/mlse_tile/vars.tcl
source $::env(PLATFORM_TCL)
define_corners WC BC
foreach corner {WC BC} {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db build/mlse_tile/3_place.odb
read_sdc constraints/mlse_tile.func.sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source flow/mlse_tile/columns.tcl
set block [ord::get_db_block]
set reports build/mlse_tile/reports

# scan enable tree
# Repair in placement left the flops' SE pins on a few buffers of up to 93
# loads and 226 ps of slew, which missed the 450 ps scan_en budget by 33 ps
# at global route. The flops get a tree of our own instead, built by
# location: a BUFx6f for each 8.1 um band of a quarter of the width, fed by a
# BUFx12f for each 32.4 um band of the whole width. The clock gates see the
# clock about 180 ps ahead of their flops, so their SE pins stay on the port
# buffer's output, where repair gives them a short branch.
proc add_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $output
  return $output
}

set enable_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$enable_net getITerms] 0] getInst]
set enable_root [[$port_buffer findITerm Y] getNet]
set old_tree {}
set nets [list $enable_root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend old_tree [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
# remove_buffers with no names would strip every buffer, the clock's too.
if {[llength $old_tree]} {
  remove_buffers {*}$old_tree
}

set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set leaf_width [expr {$core_width / 4}]
set leaf_height 8.1
set band_height 32.4
set leaves [dict create]
foreach iterm [$enable_root getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend leaves [list [expr {int($x / $leaf_width)}] [expr {int($y / $leaf_height)}]] \
    [list $iterm $x $y]
}
set db [ord::get_db]
set bands [dict create]
dict for {key pins} $leaves {
  lassign $key column row
  set band [expr {int($row * $leaf_height / $band_height)}]
  if {![dict exists $bands $band]} {
    dict set bands $band [add_buffer $block [$db findMaster BUFx12f_ASAP7_75t_L] \
      scan_enable_band_$band [expr {$core_width / 2}] \
      [expr {($band + 0.5) * $band_height}] $enable_root]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
  set leaf_net [add_buffer $block [$db findMaster BUFx6f_ASAP7_75t_L] \
    scan_enable_leaf_${column}_$row $x $y [dict get $bands $band]]
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
puts "scan enable tree: [llength $old_tree] buffers removed, [dict size $bands] bands and\
  [dict size $leaves] leaves built"

# clock wires
# The platform estimates every clock wire at 51 ohm/um, a lower-metal figure.
# The tree routes on M4 and M5 at about 20 ohm/um, and the tree builder sizes
# its buffers from this estimate.
set_wire_rc -clock -layers {M4 M5}

# tree
# The twelve ICGx1 gates stay as the RTL instantiates them and each gets a
# subtree, which the tree builder balances against the free branch with the
# port registers. The gates stand in groups within a few um of each other,
# and the builder's default of 50 um for clustering them put three gates 84 um
# apart on one wire, so the groups are clustered within 10 um. Dummy loads
# are left out, since they changed neither skew nor hold and cost about 200
# cells. Left to choose, the builder clustered the register sinks 50 units
# across, and one leaf of the second routed tile reached a midpoint register
# 100 um from its buffer through three long-wire buffers (74 ps of port skew
# at SS). Leaves are held to 16 sinks within 20 um.
#
# The builder leaves a few clock wires of 80 um or more along the narrow
# columns, whose sinks saw up to 89 ps of slew at TT against the kit's 60 ps.
# repair_clock_nets mended that with buffers on one leg of the tree, which put
# the registers behind it 60 ps after the rest. The builder buffers every
# 50 um of its own legs instead, which keeps the tree balanced.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -macro_clustering_max_diameter 10 \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 -distance_between_buffers 50
set_propagated_clock [all_clocks]

# Far drivers and long leaves
# The builder does not hold to its diameter. On the tile of 681bb60 two
# buffers of the second level stood at the north end of loads reaching 160 um
# south, and one leaf ran 163 um along a column to 16 midpoint registers:
# 100 ps of slew at TT and port registers 46 ps after their mean at SS. A
# buffer above the leaves moves to the middle of its loads when it stands
# more than 30 um from it. A leaf taller than 60 um is cut into groups of at
# most 40 um, each driven by a copy of its buffer on the same input net.
proc load_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set dbu [ord::microns_to_dbu 1.0]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  lassign [load_box [[$inst findITerm Y] getNet]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 30 * $dbu} {
    $inst setLocation $x $y
    incr moved
  }
}

set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  lassign [load_box $net] x0 y0 x1 y1
  if {$y1 - $y0 <= 60 * $dbu} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set groups {}
  set group {}
  set start $y0
  foreach sink [lsort -integer -index 2 $sinks] {
    if {[lindex $sink 2] - $start > 40 * $dbu} {
      lappend groups $group
      set group {}
      set start [lindex $sink 2]
    }
    lappend group $sink
  }
  lappend groups $group
  set input [[$inst findITerm A] getNet]
  set driver $inst
  set index 0
  foreach group $groups {
    if {$index > 0} {
      set driver [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$index]
      set group_net [odb::dbNet_create $block [$net getName]_split_$index]
      $group_net setSigType CLOCK
      [$driver findITerm A] connect $input
      [$driver findITerm Y] connect $group_net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $group_net
      }
      $driver setPlacementStatus PLACED
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $driver setLocation $x $y
    incr index
  }
  incr split
}
puts "clock tree: $moved buffers moved to the middle of their loads, $split leaves cut"
estimate_parasitics -placement
settle_columns $block
detailed_placement
estimate_parasitics -placement

report_cts -out_file $reports/4_cts_tree.rpt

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

# constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/mlse_tile.func.sdc

# repair
# Setup is closed at WC and hold at both corners. Hold keeps 5 ps of margin
# for the wires still to come; the post-route stage repairs it again on the
# extracted parasitics.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin 5

# legalization
settle_columns $block
detailed_placement
# No mirroring pass, which does not repeat from run to run (see place.tcl).
check_placement -verbose
estimate_parasitics -placement

write_db build/mlse_tile/4_cts.odb

# reports
set report $reports/4_cts.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
