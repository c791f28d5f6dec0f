# mlse_tile timing repair on the routed tile by threshold-voltage swaps

source build/mlse_tile/vars.tcl
source $::env(PLATFORM_TCL)
define_corners WC BC
foreach corner {WC BC} {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db build/mlse_tile/5_route.odb
set block [ord::get_db_block]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set reports build/mlse_tile/reports

# Parasitics
# The constraints follow them, since the port budgets count from a register
# chosen by its clock arrival when the constraints are read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/mlse_tile/5_4_eco.spef
read_spef -corner WC build/mlse_tile/5_4_eco.spef
read_spef -corner BC build/mlse_tile/5_4_eco.spef
set ::clock_tree_built 1
read_sdc constraints/mlse_tile.func.sdc

# Swaps
# The third routed tile missed setup by 18 ps at SS on DFE speculation paths
# with long, weakly driven wires, after post-route repair had kept 50 ps of
# margin on estimated wires. A cell of another Vt has the same footprint and
# pins, so swapping it to SLVT needs no placement or routing. Each round swaps
# every LVT and RVT cell on the data paths that miss setup by 25 ps of
# margin, unless it takes the worst hold below 2 ps; clock cells stay as
# built.
set margin 25
set hold_floor 2
set db [ord::get_db]
set report [open $reports/5_4_eco.rpt w]
proc slack_summary {} {
  return [format "setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, both corners" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
puts $report "before: [slack_summary]"
set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {![llength $paths]} break
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_property $cell ref_name]
      if {[sta::is_clock $pin] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
      dict set candidates [get_full_name $cell] $base
    }
    # The register at the end of a failing path goes to SLVT as well, for
    # its shorter setup time. On the tile of b7ae92c the last miss was
    # test_mode into valid_q[17] (-6.5 ps at SS), every cell on the path
    # already SLVT; an SLVT SDFHx1 at the end made it +2.5 ps.
    set endpoint [get_property $path endpoint]
    if {[get_property $path slack] < 0 && ![get_property $endpoint is_port]} {
      set cell [get_cells -of_objects $endpoint]
      if {[regexp {^(.*)_ASAP7_75t_[LR]$} [get_property $cell ref_name] -> base]} {
        dict set candidates [get_full_name $cell] $base
      }
    }
  }
  set count 0
  dict for {cell_name base} $candidates {
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master eq "NULL"} continue
    set inst [sta::sta_to_db_inst [get_cells $cell_name]]
    set old [$inst getMaster]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    $inst swapMaster $master
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold_after < $hold_floor && $hold_after < $hold_before - 0.05} {
      $inst swapMaster $old
      continue
    }
    incr count
  }
  incr swapped $count
  puts $report "round $round: [llength $paths] endpoints within $margin ps, $count cells to SLVT, [slack_summary]"
  flush $report
  if {!$count} break
}
puts $report "setup swaps: [slack_summary], $swapped cells swapped"

# Port registers' clock
# The port registers must lie within 45 ps of their mean clock arrival at
# SS. On the third routed tile one leaf (valid_q) was 46.4 ps late. The
# clock buffers that feed only registers over 40 ps late are swapped to
# SLVT, which keeps their footprint and wires.
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set clock_swaps 0
dict for {pin_name arrival} $arrivals {
  if {$arrival - $mean <= 40} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] \
    -filter "direction == output"]]
  set name [get_property $driver ref_name]
  if {![regexp {^(BUF.*)_ASAP7_75t_[LR]$} $name -> base]} continue
  [sta::sta_to_db_inst $driver] swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  incr clock_swaps
}
puts $report [format "clock: mean %.1f ps at SS, %d leaf buffers to SLVT" $mean $clock_swaps]

# Hold at the ports
# An input register missed hold at SS by 3.5 ps (win_data[35]). Cells on
# the data paths that miss hold go from LVT to RVT, which is slower, as
# long as setup keeps its margin.
set hold_swaps 0
set candidates [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -slack_max 2 -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(.*)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} {
      dict set candidates [get_full_name $cell] $base
    }
  }
}
dict for {cell_name base} $candidates {
  set inst [sta::sta_to_db_inst [get_cells $cell_name]]
  set old [$inst getMaster]
  $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    $inst swapMaster $old
    continue
  }
  incr hold_swaps
}
puts $report "hold: $hold_swaps cells to RVT"

# Slew
# Drivers of pins over the 320 ps limit at SS by a few ps go to SLVT.
set slew_swaps 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < 300} continue
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} [get_property $cell ref_name] -> base]} continue
  [sta::sta_to_db_inst $cell] swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  incr slew_swaps
}
puts $report "slew: $slew_swaps drivers to SLVT"

# Slew splits
# The third routed tile kept 4 pins at 323 to 325 ps at FF on net4117, an
# SLVT BUFx10 from placement repair driving 71 loads over 81 um of M2 to M4
# along the tile's west edge: its output switched in 86 ps and the wire took
# the far loads to 325 ps, so that a larger driver (BUFx16f) only reached
# 319 ps. The far loads of such a net, those over 280 ps, go behind a buffer
# of their own, which eco_apply.tcl places at their centre and routes.
set splits [open build/mlse_tile/5_4_eco_splits.txt w]
set split_nets 0
set seen [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 300} continue
  set net [get_nets -of_objects $pin]
  if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $load slew_max] > 280} {
      lappend far [get_full_name $load]
    }
  }
  puts $splits [list [get_full_name $net] $far]
  incr split_nets
}
close $splits
puts $report "slew: $split_nets nets split"
puts $report "after: [slack_summary]"
close $report
puts [exec cat $reports/5_4_eco.rpt]

# Swaps for eco_apply.tcl
# Extraction drops the router's patches from the database, so the swaps are
# written out and applied to the routed database in a session of its own.
set swaps [open build/mlse_tile/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $routed_masters $name] ne $master} {
    puts $swaps [list $name $master]
  }
}
close $swaps
