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

# Margin into the tiles, once more after the hold stage
# The balance stage leaves every path into a tile 60 ps of setup, since the
# tile's timing view times its inside without the 5% derates (balance.tcl,
# Setup). The hold stage's routes then move wires: on the top of d5cf3b8,
# input_data[2] into tile 15 (win_data[72], five BUFx16f of which four RVT)
# read +42.4 ps in the top alone and -5.1 ps in flat timing. The balance
# stage's setup swaps run again here, on the hold stage's last extraction:
# every LVT and RVT cell on a path into a tile within 60 ps, or on any path
# within 10 ps, goes to SLVT, unless that takes the worst hold below zero.
# A cell of another Vt has the same footprint and pins, so the wires stay
# as routed and the extraction below is that of the same wires.
read_spef -corner WC $build/5_5_hold_3.spef
read_spef -corner BC $build/5_5_hold_3.spef
set ::clock_tree_built 1
read_sdc $root/constraints/mlse_top.func.sdc
set_propagated_clock [all_clocks]
proc slack_summary {} {
  return [format "setup %.1f ps (TNS %.1f), hold %.1f ps, both corners" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
proc vt_of {cell} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base vt]} {
    return [list $base $vt]
  }
  return {}
}
set margin_report [open $reports/6_final_margin.rpt w]
puts $margin_report "before: [slack_summary]"
set margin_swaps 0
for {set round 0} {$round < 20} {incr round} {
  set candidates [dict create]
  set endpoints 0
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 60 -sort_by_slack] {
    set into_tile [expr {[get_property [get_cells -of_objects [get_property $path endpoint]] ref_name] eq "mlse_tile"}]
    if {[get_property $path slack] >= 10 && !$into_tile} continue
    incr endpoints
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set cell [get_cells -of_objects $pin]
      if {[lindex [vt_of $cell] 1] in {L R}} {
        dict set candidates [get_full_name $cell] 1
      }
    }
  }
  set count 0
  foreach cell_name [dict keys $candidates] {
    set cell [get_cells $cell_name]
    lassign [vt_of $cell] base old
    set inst [sta::sta_to_db_inst $cell]
    set held [$inst isDoNotTouch]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold_after < 0 && $hold_after < $hold_before - 0.05} {
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_$old]
    } else {
      incr count
      puts $margin_report "  $cell_name to SLVT"
    }
    $inst setDoNotTouch $held
  }
  incr margin_swaps $count
  puts $margin_report "round $round: $endpoints endpoints within 10 ps (60 ps into a tile), $count cells to SLVT; [slack_summary]"
  flush $margin_report
  if {!$count} break
}
puts $margin_report "after: [slack_summary]; $margin_swaps cells to SLVT"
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
