# mlse_top placement of the top's own logic around the fixed tiles, then
# timing at SS with ideal clocks

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/../common/outline.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
file mkdir $reports
set started [clock seconds]

read_db $build/2_2_pdn.odb
read_top_liberty
source $platform/setRC.tcl
set block [ord::get_db_block]

# Scan flops
source $root/flow/common/scan_swap.tcl

# Constraints
# A constraint that names nothing only warns in OpenSTA, so the reading is
# logged and any such warning stops the stage.
log_begin $reports/3_place_sdc.log
read_sdc $root/constraints/mlse_top.func.sdc
log_end
set sdc_log [open $reports/3_place_sdc.log]
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} [read $sdc_log]]
close $sdc_log
if {[llength $unmatched]} {
  error "constraints: [join $unmatched "\n"]"
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en and
# test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name input_${port}
}

# Pass-through and warm-up columns
# The long hop of the pass-through is the full cycle from stage 1 at the west
# end to stage 2 at the east end. Left to the placer, either stage can slide
# along its net and eat into the 450 ps port budgets, so each stage flop is
# fixed in a column at its end of the die, in the row level with its pin.
# The warm-up register stands in the west end beside tile 0's window pins.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
proc place_column {pattern x port first_y} {
  global block row_orient
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> bit
    if {$port ne ""} {
      set pin [[$block findBTerm "$port\[$bit\]"] getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set y [expr {[ord::microns_to_dbu $first_y] - $bit * 540}]
    }
    set row_y [expr {270 + int(($y - 270) / 270) * 270}]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation [ord::microns_to_dbu $x] $row_y
    $inst setPlacementStatus FIRM
    incr placed
  }
  return $placed
}
set tile_top [expr {$south_strip + $tile_height}]
set stage_one [place_column {^u_passthrough\.west_stage\\?\[} 1.08 txb_in 0]
set stage_two [place_column {^u_passthrough\.data_out\\?\[} [expr {$die_width - 2.70}] txb_out 0]
set warm_up [place_column {^warmup_data\\?\[} 4.32 "" [expr {$tile_top - 1.08}]]
puts "fixed flops: $stage_one stage 1, $stage_two stage 2, $warm_up warm-up"
if {$stage_one != 392 || $stage_two != 392 || $warm_up != 28} {
  error "expected 392, 392 and 28 column flops"
}

# Pass-through repeaters
# On the first routed top the repeaters of the hop were placed by repair on
# the straight line over the tiles, where there are no rows, and legalized
# into the north and south strips up to 130 um from their bit's row. The
# hop's wires then ran on M2 to M5 along the strips and up the channels, and
# grew by 1 ns at global route. Here each bit gets its repeaters in its own
# row: the inverter that synthesis put on the hop stands in the west end,
# upsized, and a buffer stands in the middle of the channels after tiles 3, 7
# and 11, about 176 um apart, so that every segment is a straight M6 run over
# the tiles. They are fixed, and the hop's nets are kept from repair.
#
# Under each M8 strap of the supply mesh (1.6 um of every 4.86 um), the stacks
# down to the tiles' M5 straps close M6 every 5.376 um, and global routing
# took the bits whose row lay there through the strips on M2. The repeaters
# therefore stand in rows whose global-routing cells (0.57 um) keep 0.1 um
# clear of the strap bands, 448 of the tiles' 960 rows. The 392 bits take
# 392 of them, evenly and in order, and their flops stay level with their pins.
set strap_bands {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend strap_bands [list [expr {[$box yMin] - 100}] [expr {[$box yMax] + 100}]]
    }
  }
}
set strap_bands [lsort -unique $strap_bands]
if {![llength $strap_bands]} {
  error "no M8 supply strap found"
}
set gcell 570
proc under_strap {y0 y1} {
  global strap_bands
  foreach band $strap_bands {
    if {$y0 < [lindex $band 1] && $y1 > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}
#
# The rows also keep 20 um clear of the south strip and 6 um of the north
# one. On the second routed top the hops of the lowest bits, whose rows lay
# up to 11 um above the south strip, ran 176 um on M2 along that strip (255 ps
# a stage at SS), because the router's cost counts the vias up to M6 and not
# the resistance.
set free_rows {}
set first_row [ord::microns_to_dbu [expr {$south_strip + 20}]]
set last_row [ord::microns_to_dbu [expr {$tile_top - 6}]]
for {set y [expr {$first_row - $first_row % 270}]} {$y < $last_row} {incr y 270} {
  set g0 [expr {($y / $gcell) * $gcell}]
  set g1 [expr {(($y + 269) / $gcell + 1) * $gcell}]
  if {![under_strap $g0 $g1]} {
    lappend free_rows $y
  }
}
if {[llength $free_rows] < 392} {
  error "only [llength $free_rows] rows clear of the M8 straps for 392 pass-through bits"
}
set hop_inverter INVx4_ASAP7_75t_L
set hop_buffer BUFx4f_ASAP7_75t_L
set hop_channels {3 7 11}
set inverter_master [[ord::get_db] findMaster $hop_inverter]
set buffer_master [[ord::get_db] findMaster $hop_buffer]
set buffer_width [$buffer_master getWidth]
set hop_cells 0
set kept_objects {}
foreach inst [$block getInsts] {
  if {![regexp {^u_passthrough\.data_out\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
  set load [$inst findITerm D]
  set hop_net [$load getNet]
  set driver NULL
  set loads 0
  foreach iterm [$hop_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$driver eq "NULL" || $loads != 1 || ![string match INV* [[$driver getMaster] getName]]} {
    error "pass-through bit $bit: stage 2 is not fed by one inverter alone"
  }
  set y [lindex $free_rows [expr {int($bit * [llength $free_rows] / 392.0 + 0.5)}]]
  set orient [dict get $row_orient $y]
  $driver swapMaster $inverter_master
  $driver setOrient $orient
  $driver setLocation [ord::microns_to_dbu 6.48] $y
  $driver setPlacementStatus FIRM
  # odb refuses to connect a pin to a net that is kept, so the nets and
  # repeaters are marked once the bit is rewired.
  set kept [list $hop_net]
  incr hop_cells
  foreach channel $hop_channels {
    set center [expr {$west_end + $channel * $tile_pitch + $tile_width + $channel_width / 2}]
    set x [expr {54 * round(([ord::microns_to_dbu $center] - $buffer_width / 2.0) / 54)}]
    set name "u_passthrough.hop_${channel}_$bit"
    set repeater [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_y"]
    $load disconnect
    $load connect $net
    [$repeater findITerm A] connect $hop_net
    [$repeater findITerm Y] connect $net
    $repeater setOrient $orient
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    lappend kept $repeater $net
    set hop_net $net
    incr hop_cells
  }
  lappend kept_objects {*}$kept
}
# global_connect skips a kept cell, so the repeaters' supply pins are joined
# before they are marked.
global_connect
foreach object $kept_objects {
  $object setDoNotTouch 1
}
puts "pass-through: $hop_cells repeaters fixed in their rows"
if {$hop_cells != 392 * 4} {
  error "expected [expr {392 * 4}] pass-through repeaters, placed $hop_cells"
}

# Global placement
# The timing-driven passes may not keep their buffers, since the output
# register moves after this step and its nets are buffered afresh.
global_placement -density 0.60 -timing_driven -keep_resize_below_overflow 0 \
  -pad_left 1 -pad_right 1

# Output register at its pins
# Each output flop moves under its own pin together with the inverters and
# buffers between it and the pin, and detailed placement legalizes them among
# the taps. A flop with a second load would stay where the placer put it;
# since the monitor has its own copy of the decisions, none is expected. The
# scan input is no load here, since the chains are stitched afterwards.
set moved 0
set shared 0
foreach bterm [$block getBTerms] {
  if {![string match dec_* [$bterm getName]]} continue
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { incr loads }
    }
    if {$driver eq "NULL" || $loads > 1} {
      set chain {}
      break
    }
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} break
    if {![regexp {^(BUF|INV)} $master]} {
      set chain {}
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} {
    incr shared
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set x [expr {$x - $x % 54}]
  set y 4320
  foreach inst [lreverse $chain] {
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    set y [expr {$y + 270}]
  }
  incr moved
}
puts "output register: $moved flops moved to their pins, $shared shared with the monitor"
if {$moved + $shared != 193} {
  error "expected 193 output register flops, found [expr {$moved + $shared}]"
}

# Scan chains
# The top's own four chains are stitched by location, one clock per chain.
# The tiles' chains pass straight from their scan ports.
set ::env(SCAN_REPORT_DIR) $reports
source $root/flow/common/scan_stitch.tcl

# Scan input buffers
# buffer_ports ran while the top's own scan_in ports had no loads, so the
# head of such a chain met its port directly (signoff's port_buffers on the
# first routed top: scan_in[2] and scan_in[3]).
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [get_nets [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name input_scan_in_$index
  }
}

# Repair
# A wire across the die meets the slew limit behind one strong buffer and
# still takes 700 ps, which the tiles' window budget of 450 ps cannot carry.
# Repeaters every 150 um at most keep such a hop near 0.55 ps/um.
estimate_parasitics -placement
repair_design -max_wire_length 150
repair_timing -setup -setup_margin 10

# Detailed placement
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set placed_seconds [expr {[clock seconds] - $started}]

# Timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/3_place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/3_place_hold.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt

# Unconstrained endpoints
# An endpoint that no clock times must be bounded by set_max_delay (the reset
# synchronizers), or be scan_out or fed by scan_in alone, which only shift mode
# times.
set loose {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    if {[regexp {^scan_out\[} $name]} continue
    set pin [sta::find_pin $name]
    if {[llength [sta::find_timing_paths -path_delay max -to $pin]]} continue
    set starts [get_full_name [get_fanin -to $pin -startpoints_only -flat]]
    if {[llength $starts] && [llength [lsearch -all -inline -not -regexp $starts {^scan_in\[}]] == 0} continue
    lappend loose $name
  }
}
if {[llength $loose]} {
  error "[llength $loose] unconstrained endpoints: [lrange $loose 0 9]"
}

# Summary figures
set cells 0
set slvt 0
set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match SDF* $name]} { incr flops }
  if {[string match DFF* $name]} { incr plain_flops }
}

# Utilization by strip
# Each figure is the placed cell area over the row area inside that strip,
# keep-outs excluded.
set east_edge [expr {$die_width - $east_end + 0.54}]
set strips [dict create \
  north [list 0 [expr {$tile_top + 1.08}] $die_width [expr {$die_height - 0.27}]] \
  south [list 0 0.27 $die_width [expr {$south_strip - 1.08}]] \
  west [list 0 [expr {$south_strip - 1.08}] [expr {$west_end - 0.54}] [expr {$tile_top + 1.08}]] \
  east [list $east_edge [expr {$south_strip - 1.08}] $die_width [expr {$tile_top + 1.08}]] \
  channel {}]
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
proc box_of {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set strip_rows [dict create]
set strip_cells [dict create]
foreach name [dict keys $strips] {
  dict set strip_rows $name 0.0
  dict set strip_cells $name 0.0
}
proc strip_of {box} {
  global strips
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  dict for {name area} $strips {
    if {$name eq "channel"} continue
    lassign $area sx0 sy0 sx1 sy1
    if {$x >= $sx0 && $x < $sx1 && $y >= $sy0 && $y < $sy1} {
      return $name
    }
  }
  return channel
}
foreach row [$block getRows] {
  set box [box_of $row]
  set assigned 0.0
  dict for {name area} $strips {
    if {$name eq "channel"} continue
    set shared [overlap $box $area]
    dict set strip_rows $name [expr {[dict get $strip_rows $name] + $shared}]
    set assigned [expr {$assigned + $shared}]
  }
  lassign $box x0 y0 x1 y1
  set rest [expr {($x1 - $x0) * ($y1 - $y0) - $assigned}]
  dict set strip_rows channel [expr {[dict get $strip_rows channel] + $rest}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set name [strip_of $box]
  dict set strip_cells $name [expr {[dict get $strip_cells $name] + ($x1 - $x0) * ($y1 - $y0)}]
}

set summary [open $reports/3_place_summary.rpt w]
puts $summary "mlse_top placed, SS 0.63 V 100 C, ideal clocks, 5% OCV"
puts $summary [format "worst setup slack  %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total neg. slack   %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "worst hold slack   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "cells              %8d (tiles and taps excluded)" $cells]
puts $summary [format "scan flops         %8d, plain flops %d" $flops $plain_flops]
puts $summary [format "SLVT share         %8.1f %%" [expr {100.0 * $slvt / $cells}]]
dict for {name rows} $strip_rows {
  puts $summary [format "utilization %-7s %6.1f %% of %8.1f um2" $name \
    [expr {100.0 * [dict get $strip_cells $name] / $rows}] $rows]
}
puts $summary [format "runtime            %8d s" $placed_seconds]
close $summary
puts [exec cat $reports/3_place_summary.rpt]

write_db $build/3_place.odb
