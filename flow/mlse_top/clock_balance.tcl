# mlse_top clock balance by threshold-voltage swaps on the routed top, shared
# by the balance and final stages (vt_swaps.tcl first)
#
# port_pins holds the port registers' clock pins (port_clock_pins), and
# hold_floor is empty, or the worst hold slack below which a swap is taken
# back (the final stage, which has no buffers left to add).

set hold_floor ""

# Port registers
# The registers that a path from an input port ends at or a path to an
# output port starts from, clocked by core_clk: those whose clock arrivals
# sign-off holds within 5% of the period (45.2 ps) of their mean.
proc clock_pin_of {pin} {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
}
proc port_clock_pins {} {
  set port_clock_pins [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property [get_cells -of_objects $end] ref_name] eq "mlse_tile"} continue
    if {[get_name [get_property $path endpoint_clock]] ne "core_clk"} continue
    foreach pin [clock_pin_of $end] {
      dict set port_clock_pins [get_full_name $pin] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} continue
    if {[get_property [get_cells -of_objects $start] ref_name] eq "mlse_tile"} continue
    set clock [get_property $path startpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "core_clk"} continue
    foreach pin [clock_pin_of $start] {
      dict set port_clock_pins [get_full_name $pin] 1
    }
  }
  return [get_pins [dict keys $port_clock_pins]]
}

proc port_spread {} {
  global port_pins
  set result {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set values [lmap pin $port_pins {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0
    set worst_pin ""
    foreach pin $port_pins value $values {
      if {abs($value - $mean) > $worst} {
        set worst [expr {abs($value - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
    lappend result $mean $worst $worst_pin
  }
  return [format "SS latest mean %.1f ps, worst %.1f ps from it (%s); FF earliest mean %.1f ps, worst %.1f ps from it (%s)" \
    {*}$result]
}

# Clock balance
# On the third routed top the port registers lay 54 ps from their mean at
# SS and 57 ps at FF, where the placed estimate gave 27 ps. Routed, the east
# half of the tree (tiles 8 to 15), whose wires share the north strip's
# tracks with the trunk, reached its taps 25 ps after the west half at SS,
# each level adding some; and the leaves' balance buffers, up to six BUFx4 in
# a row, read differently once routed. Both are evened out by Vt steps (RVT
# to LVT to SLVT is faster), each judged on its deviation at SS (latest
# arrival) and at FF (earliest arrival, scaled to the SS latency), the FF
# one weighted twice: with equal weights the port registers came to 23.5 ps
# from their mean at SS but stayed at 46.4 ps at FF, where wires, which the
# Vt steps do not speed, make up more of the delay.
set faster {R L L SL}
set slower {SL L L R}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# The mean arrivals of a reference set of clock pins, and a set's deviation
# from them at both corners
proc means {reference} {
  return [list [mean [lmap pin $reference {get_property $pin arrival_max_rise}]] \
    [mean [lmap pin $reference {get_property $pin arrival_min_rise}]]]
}
proc deviation {pins reference} {
  lassign $reference late early
  set d_late [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $late}]
  set d_early [expr {([mean [lmap pin $pins {get_property $pin arrival_min_rise}]] - $early) * $late / $early}]
  return [expr {($d_late + 2 * $d_early) / 3}]
}
proc step {cells deviation threshold} {
  global faster slower hold_floor
  if {abs($deviation) <= $threshold} {
    return 0
  }
  set steps [expr {$deviation > 0 ? $faster : $slower}]
  foreach cell $cells {
    set vt [lindex [vt_of $cell] 1]
    if {[dict exists $steps $vt]} {
      if {$hold_floor eq ""} {
        swap_vt $cell [dict get $steps $vt]
        return 1
      }
      return [guarded_swap $cell [dict get $steps $vt] min $hold_floor]
    }
  }
  return 0
}

# Tree: the taps' outputs below each node of the balanced tree, a level at a
# time from the halves down, against the mean of all taps, in steps of about
# 5 ps at SS.
proc tree_taps {cell} {
  set name [get_full_name $cell]
  if {[string match clock_tap_* $name]} {
    return [list [get_pins $name/Y]]
  }
  set taps {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
    set child [get_cells -of_objects $load]
    if {[regexp {^clock_(half|quarter|pair|tap)} [get_full_name $child]]} {
      lappend taps {*}[tree_taps $child]
    }
  }
  return $taps
}
proc balance_tree {report} {
  set all_taps [get_pins clock_tap_*/Y]
  set tree_swaps 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set count 0
    foreach level {half_mid half quarter pair tap} {
      set reference [means $all_taps]
      foreach cell [get_cells clock_${level}_*] {
        if {$level eq "half" && [string match clock_half_mid_* [get_full_name $cell]]} continue
        incr count [step [list $cell] [deviation [tree_taps $cell] $reference] 4]
      }
    }
    incr tree_swaps $count
    set late [lmap pin $all_taps {get_property $pin arrival_max_rise}]
    set early [lmap pin $all_taps {get_property $pin arrival_min_rise}]
    puts $report [format "tree pass %d: %d nodes swapped; taps %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
      $pass $count [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    flush $report
    if {!$count} break
  }
  return $tree_swaps
}

# Below the taps: every buffer of the builder's trees and of the leaf
# balancing, a level at a time from the taps down, on the mean deviation of
# the registers it clocks from the port registers' mean, with 10 ps of
# tolerance, in rounds until none moves. A buffer whose registers are early
# and late alike stays, and those below it are moved instead.
proc walk {net depth} {
  global buffer_pins buffer_depth
  set pins {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell ref_name] eq "mlse_tile"} continue
    if {[string match BUF* [get_property $cell ref_name]] && [llength [vt_of $cell]]} {
      set below [walk [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
        [expr {$depth + 1}]]
      dict set buffer_pins [get_full_name $cell] $below
      dict set buffer_depth [get_full_name $cell] $depth
      lappend pins {*}$below
    } elseif {[get_property $load is_clock]} {
      lappend pins $load
    }
  }
  return $pins
}
proc balance_leaves {report} {
  global buffer_pins buffer_depth port_pins
  set buffer_pins [dict create]
  set buffer_depth [dict create]
  foreach tap [get_cells clock_tap_*] {
    walk [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]] 0
  }
  set levels [dict create]
  dict for {name depth} $buffer_depth {
    if {[llength [dict get $buffer_pins $name]]} {
      dict lappend levels $depth $name
    }
  }
  set clock_swaps 0
  for {set round 0} {$round < 12} {incr round} {
    set count 0
    foreach depth [lsort -integer [dict keys $levels]] {
      set reference [means $port_pins]
      foreach name [dict get $levels $depth] {
        incr count [step [get_cells $name] [deviation [dict get $buffer_pins $name] $reference] 10]
      }
    }
    incr clock_swaps $count
    puts $report [format "below the taps, round %d: %d buffers swapped; %s" $round $count [port_spread]]
    flush $report
    if {!$count} break
  }
  return $clock_swaps
}
