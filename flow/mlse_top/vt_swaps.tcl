# mlse_top threshold-voltage swaps on the routed top, shared by the balance
# and final stages
#
# A cell of another Vt has the same footprint and pins, so these swaps need
# no placement or routing: the wires stay as routed.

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

proc swap_vt {cell vt} {
  lassign [vt_of $cell] base
  set inst [sta::sta_to_db_inst $cell]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  $inst setDoNotTouch $held
}

# A swap that is taken back when the worst slack of the other side (max for
# setup, min for hold) ends below the floor and worse than before. Returns
# whether the swap stays.
proc guarded_swap {cell vt side floor} {
  set old [lindex [vt_of $cell] 1]
  set before [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  swap_vt $cell $vt
  set after [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$after < $floor && $after < $before - 0.05} {
    swap_vt $cell $old
    return 0
  }
  return 1
}

# Data-path cells of the given Vts on the given paths
proc path_cells {paths vts} {
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set cell [get_cells -of_objects $pin]
      if {[lindex [vt_of $cell] 1] in $vts} {
        dict set candidates [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $candidates]
}

# Setup margin
# Each round swaps every LVT and RVT cell on the data paths within 10 ps of
# missing, or within 45 ps on a path into a tile, to SLVT, unless that takes
# the worst hold below zero, and reports to the given channel; with
# list_cells, each swapped cell is named. The tile's timing view carries the
# tile's 5% derates on its check arcs, but flat timing still reads paths
# into a tile worse than the top alone. Before the views carried them, with
# 40 ps kept, the fourth-pass top read input_data[8] into tile 15
# (win_data[78], five BUFx16f of which four RVT) at +45.7 ps alone and
# -3.9 ps flat, about 20 ps of which was the tile's share of the derates.
# Returns the number of cells swapped.
proc setup_swaps {report list_cells} {
  set swaps 0
  for {set round 0} {$round < 20} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 45 -sort_by_slack] {
      set into_tile [expr {[get_property [get_cells -of_objects [get_property $path endpoint]] ref_name] eq "mlse_tile"}]
      if {[get_property $path slack] < 10 || $into_tile} {
        lappend paths $path
      }
    }
    if {![llength $paths]} break
    set count 0
    foreach cell_name [path_cells $paths {L R}] {
      if {![guarded_swap [get_cells $cell_name] SL min 0]} continue
      incr count
      if {$list_cells} {
        puts $report "  $cell_name to SLVT"
      }
    }
    incr swaps $count
    puts $report "setup round $round: [llength $paths] endpoints within 10 ps (45 ps into a tile), $count cells to SLVT; [slack_summary]"
    flush $report
    if {!$count} break
  }
  return $swaps
}

# Hold
# Cells on data paths that miss hold go a step slower (SLVT to LVT to RVT)
# as long as setup keeps 5 ps, or gets no worse where it has less. Returns
# the number of cells swapped.
proc hold_swaps {report} {
  set slower {SL L L R}
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    set count 0
    foreach cell_name [path_cells $paths {SL L}] {
      set cell [get_cells $cell_name]
      incr count [guarded_swap $cell [dict get $slower [lindex [vt_of $cell] 1]] max 5]
    }
    incr swaps $count
    puts $report "hold round $round: $count cells a step slower; [slack_summary]"
    flush $report
    if {!$count} break
  }
  return $swaps
}
