# mlse_top final database, netlist, parasitics, reports and GDS with the tiles

source [file dirname [info script]]/libraries.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set final $build/final
set started [clock seconds]
file mkdir $final

read_top_corners
read_db $build/5_5_hold.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Clock balance and margin, once more after the hold stage
# The balance stage evens the port registers' clock arrivals and leaves
# every path into a tile 45 ps of setup (balance.tcl, vt_swaps.tcl,
# clock_balance.tcl). The hold stage's routes come after it and move wires,
# and its rounds may add clock repeaters. On the top of d5cf3b8,
# input_data[2] into tile 15 (win_data[72], five BUFx16f of which four RVT)
# read +42.4 ps in the top alone and -5.1 ps in flat timing. On the top of
# 709c495 the eco stage had moved a leaf driver (wire14117) to its eight
# registers, and its routed input wire read 415 ps at SS, 155 ps of delay:
# the balance stage left the port registers 37.4 ps (SS) and 54.8 ps (FF)
# from their mean, input_data[449] worst, and the hold stage's first round
# then put a repeater on that wire. The balance's clock steps and its setup
# and hold swaps run again here, on the hold stage's last extraction. A
# clock step that takes the worst hold below zero is taken back, since no
# buffer can be added here. Vt swaps keep the wires as routed, so the
# extraction below is that of the same wires.
read_spef -corner WC $build/5_5_hold_3.spef
read_spef -corner BC $build/5_5_hold_3.spef
set ::clock_tree_built 1
read_sdc $root/constraints/mlse_top.func.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/vt_swaps.tcl
source [file dirname [info script]]/clock_balance.tcl
# Last setup margin
# Where a path into a register of the top still has less than 5 ps once
# every cell of its data path is SLVT, the register that captures it goes
# to SLVT (a shorter setup time), and then the buffers of its clock leaf,
# from the register up to the leaf buffer, go a Vt step slower one at a
# time (a later capture edge). On the top of b6b45fc the balance stage left
# ref_level[36] to u_mode_ctrl.auto_dfe at -2.1 ps at SS with every data
# cell SLVT, the capture clock 103 ps ahead of the launch clock. A swap
# stays only where that endpoint's slack improves, the worst setup slack
# gets no worse (or stays over the margin), the worst hold slack stays at
# zero or above (or no worse, if it is below), and, where the buffer also
# clocks a port register, the port registers stay within 40 ps of their
# mean at SS and FF (or no further than before). Buffers that clock a tile
# are left alone. Returns the number of cells swapped.
proc clock_leaf_sinks {cell} {
  set sinks {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $load_cell ref_name]]} {
      lappend sinks {*}[clock_leaf_sinks $load_cell]
    } else {
      lappend sinks $load_cell
    }
  }
  return $sinks
}
proc clock_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}
proc endpoint_slack {pin} {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
}
proc port_worst {} {
  global port_pins
  set worst {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set values [lmap pin $port_pins {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
  }
  return $worst
}
proc setup_improving_swap {cell vt endpoint margin {ports 0}} {
  set old [lindex [vt_of $cell] 1]
  if {$ports} {
    set spread [port_worst]
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slack [endpoint_slack $endpoint]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  swap_vt $cell $vt
  set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slack_after [endpoint_slack $endpoint]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$slack_after > $slack + 0.05 && $worst_after >= min($worst, $margin) - 0.05 \
      && ($hold_after >= 0 || $hold_after >= $hold - 0.05)} {
    if {!$ports} {
      return 1
    }
    set ok 1
    foreach before $spread after [port_worst] {
      if {$after > max($before, 40.0) + 0.05} {
        set ok 0
      }
    }
    if {$ok} {
      return 1
    }
  }
  swap_vt $cell $old
  return 0
}
proc late_capture_swaps {report margin} {
  global port_pins slower
  set held [dict create]
  foreach pin $port_pins {
    dict set held [get_full_name [get_cells -of_objects $pin]] 1
  }
  set swaps 0
  for {set round 0} {$round < 8} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
      set endpoint [get_property $path endpoint]
      set register [get_cells -of_objects $endpoint]
      set name [get_full_name $register]
      if {[dict exists $held $name] || [get_property $register ref_name] eq "mlse_tile"} continue
      set data_cells [path_cells [list $path] {L R}]
      if {[llength $data_cells]} {
        foreach cell_name $data_cells {
          if {[guarded_swap [get_cells $cell_name] SL min 0]} {
            incr count
            puts $report "  $cell_name to SLVT"
          }
        }
        continue
      }
      if {[lindex [vt_of $register] 1] in {L R} && [setup_improving_swap $register SL $endpoint $margin]} {
        incr count
        puts $report "  $name to SLVT"
        continue
      }
      set buffer [clock_driver [get_pins -of_objects $register -filter "is_clock == 1"]]
      while {$buffer ne "" && [string match BUF* [get_property $buffer ref_name]]} {
        set ports 0
        foreach sink [clock_leaf_sinks $buffer] {
          if {[get_property $sink ref_name] eq "mlse_tile"} {
            set ports 2
          } elseif {[dict exists $held [get_full_name $sink]] && !$ports} {
            set ports 1
          }
        }
        if {$ports == 2} break
        set vt [lindex [vt_of $buffer] 1]
        if {[dict exists $slower $vt] \
            && [setup_improving_swap $buffer [dict get $slower $vt] $endpoint $margin $ports]} {
          incr count
          puts $report "  [get_full_name $buffer] a step slower"
          break
        }
        if {[string match clkbuf_leaf_* [get_full_name $buffer]]} break
        set buffer [clock_driver [get_pins -of_objects $buffer -filter "direction == input"]]
      }
    }
    incr swaps $count
    puts $report "late capture round $round: $count cells; [slack_summary]"
    flush $report
    if {!$count} break
  }
  return $swaps
}

set margin_report [open $reports/6_final_margin.rpt w]
set port_pins [port_clock_pins]
puts $margin_report "before: [slack_summary]"
puts $margin_report "before: port registers' clock [port_spread]"
flush $margin_report
set hold_floor 0
set tree_swaps [balance_tree $margin_report]
set clock_swaps [balance_leaves $margin_report]
read_sdc $root/constraints/mlse_top.func.sdc
set_propagated_clock [all_clocks]
puts $margin_report "clock: $tree_swaps tree nodes and $clock_swaps buffers below the taps; [slack_summary]"
set margin_swaps [setup_swaps $margin_report 1]
set hold_swaps [hold_swaps $margin_report]
set late_swaps [late_capture_swaps $margin_report 5]
puts $margin_report "after: [slack_summary]; $margin_swaps cells to SLVT, $hold_swaps a step slower, $late_swaps for the last setup margin"
puts $margin_report "after: port registers' clock [port_spread]"
close $margin_report

# Database and DEF
# Both are written before extraction, which drops the router's patches.
global_connect
write_db $final/6_final.odb
write_def $final/6_final.def

# Netlist without fill and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final/6_final.v

# Parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/6_final.spef
read_spef -corner WC $final/6_final.spef
read_spef -corner BC $final/6_final.spef

# Reports
# Insertion delay and skew cover the top's own flops. A tile pin's arrival
# is listed with the tile's Liberty insertion delay added.
set report $reports/6_final.rpt
set file [open $report w]
foreach corner {WC BC} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts $file [format "%s %s worst slack %.1f ps at %s" $corner \
      [dict get {max setup min hold} $side] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $file
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written with paths from there. The tiles stay instances of the tile's
# own GDS, and the cells of the kit's.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(MLSE_VT) {
  lappend lefs $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
lappend lefs $tile_views/mlse_tile.lef
set gds_files [lmap vt $::env(MLSE_VT) { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform \
  [dict get $vt_tags $vt] }]
lappend gds_files $::env(MLSE_TILE_GDS)
set technology $final/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $technology \
  --lef-files {*}$lefs --reference-dir $final >@ stdout 2>@ stderr
exec klayout -zz -rd design_name=mlse_top -rd in_def=$final/6_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$final/6_final.gds \
  -rd tech_file=$technology -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr

# picture of the top's routing over the tiles, M6 and M7
exec $::env(PYTHON_EXE) [file dirname [info script]]/../common/routed_picture.py $final/6_final.gds \
  $reports/6_final.png 1440 578 6 7 >@ stdout 2>@ stderr

puts [exec cat $reports/6_final_margin.rpt]
puts [exec head -4 $report]
puts "final: [expr {[clock seconds] - $started}] s"
