# mlse_tile placed-database check against the floorplan and scan targets

set database build/mlse_tile/3_place.odb
if {[info exists ::env(CHECK_PLACED_ODB)]} {
  set database $::env(CHECK_PLACED_ODB)
}
source flow/common/outline.tcl
read_db $database
set block [ord::get_db_block]
set check_prefix check_placed_
source flow/common/check_result.tcl

proc on_grid {value step} {
  set steps [expr {$value / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# outline
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
result outline [expr {[$die xMin] == 0 && [$die yMin] == 0 \
  && abs($width - $tile_width) < 1e-6 && abs($height - $tile_height) < 1e-6}] \
  [format "%.3f x %.3f um" $width $height]
result grid [expr {[on_grid $width 0.432] && [on_grid $height 0.432]}] \
  "width and height on the 0.432 um grid"

# utilization
# Cells and taps over the core, as the placement check of sign-off counts it.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
result utilization [expr {$utilization <= 58.0}] [format "%.1f%% against 58%%" $utilization]

# pin sides and layers
set wrong_side {}
set wrong_layer {}
set top [$die yMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [$bterm getIoType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M3 M5}} {
        lappend wrong_layer "[$bterm getName] on $layer"
      }
      if {$direction eq "INPUT" && [$box yMax] != $top} {
        lappend wrong_side "[$bterm getName] off the north edge"
      }
      if {$direction eq "OUTPUT" && [$box yMin] != 0} {
        lappend wrong_side "[$bterm getName] off the south edge"
      }
    }
  }
}
result pin_sides [expr {![llength $wrong_side]}] \
  "inputs north, outputs south; [llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result pin_layers [expr {![llength $wrong_layer]}] \
  "signal pins on M3 and M5; [llength $wrong_layer] others [lrange $wrong_layer 0 4]"

# routing layers
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
        incr high_shapes
      }
    }
  }
}
set supply_pins_high 0
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        incr supply_pins_high
      }
    }
  }
}
set config [open flow/mlse_tile/config.mk]
set max_layer ""
foreach line [split [read $config] \n] {
  regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
}
close $config
result routing_layers [expr {$high_shapes == 0 && $supply_pins_high == 0 && $max_layer eq "M5"}] \
  "MAX_ROUTING_LAYER $max_layer, $high_shapes supply shapes above M5, $supply_pins_high supply pins off M5"

# scan
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  } elseif {[regexp {^SDF[HL]} $master]} {
    incr scan
  }
}
result scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops or latches"

# slice columns
set columns {
  state0 {g_state\[0\]\..*(pm_q|surv_q|bm_q)\[}
  state1 {g_state\[1\]\..*(pm_q|surv_q|bm_q)\[}
  state2 {g_state\[2\]\..*(pm_q|surv_q|bm_q)\[}
  state3 {g_state\[3\]\..*(pm_q|surv_q|bm_q)\[}
  dfe    {^u_dfe\..*spec_q\[}
}
dict for {column pattern} $columns {
  set region [$block findRegion $column]
  if {$region eq "NULL"} {
    result column_$column 0 "no region"
    continue
  }
  set boxes [$region getBoundaries]
  set inside 0
  set outside 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set bbox [$inst getBBox]
    set contained 0
    foreach box $boxes {
      if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] \
        && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
        set contained 1
      }
    }
    incr [expr {$contained ? "inside" : "outside"}]
  }
  result column_$column [expr {$inside > 0 && $outside == 0}] \
    "$inside registers inside, $outside outside"
}

if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
