# mlse_tile slice columns

read_db build/mlse_tile/2_3_scan.odb
set block [ord::get_db_block]

# column registers
# A state column holds the path-metric, survivor and branch-metric registers
# under g_state[s] of every step, and the DFE column the speculation
# registers with the rest of the DFE's pipeline.
set columns {state0 state1 state2 state3 dfe}
set patterns {
  state0 {g_state\[0\]\..*(pm_q|surv_q|bm_q)\[}
  state1 {g_state\[1\]\..*(pm_q|surv_q|bm_q)\[}
  state2 {g_state\[2\]\..*(pm_q|surv_q|bm_q)\[}
  state3 {g_state\[3\]\..*(pm_q|surv_q|bm_q)\[}
  dfe    {^u_dfe\..*_q\[}
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set registers [dict create]
foreach column $columns {
  dict set registers $column {}
}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach column $columns {
    if {[regexp [dict get $patterns $column] $name]} {
      dict lappend registers $column $inst
      break
    }
  }
}

# column logic
# The netlist is flat and its gates carry no names, so each column also takes
# the gates in the fan-in of its registers back to other registers or ports,
# where no other column reaches them. That is the add-compare-select and
# branch-metric logic of a state, and the slicers of the DFE.
set owner [dict create]
foreach column $columns {
  set seen [dict create]
  set work {}
  foreach inst [dict get $registers $column] {
    lappend work [[$inst findITerm D] getNet]
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lreplace $work end end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[dict exists $seen $driver] || [is_register $driver]} {
        continue
      }
      dict set seen $driver 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend work [$input getNet]
        }
      }
    }
  }
  foreach inst [dict keys $seen] {
    if {[dict exists $owner $inst] && [dict get $owner $inst] ne $column} {
      dict set owner $inst shared
    } else {
      dict set owner $inst $column
    }
  }
}

set members [dict create]
set areas [dict create]
foreach column $columns {
  dict set members $column [dict get $registers $column]
  dict set areas $column 0.0
}
dict for {inst column} $owner {
  if {$column ne "shared"} {
    dict lappend members $column $inst
  }
}
set movable_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set movable_area [expr {$movable_area + [cell_area $inst]}]
}
foreach column $columns {
  if {![llength [dict get $registers $column]]} {
    error "no registers found for column $column"
  }
  set area 0.0
  foreach inst [dict get $members $column] {
    set area [expr {$area + [cell_area $inst]}]
  }
  dict set areas $column $area
}

# column widths
# Each column, the shared one in the middle included, gets its share of the
# width by cell area. Widths are whole steps of the 0.432 um grid, and the
# steps left over by rounding down go to the largest remainders.
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set grid 0.432
set grouped [dict create]
foreach column $columns {
  foreach inst [dict get $members $column] {
    dict set grouped $inst 1
  }
}
dict set members shared {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_WELLTAP" && ![dict exists $grouped $inst]} {
    dict lappend members shared $inst
  }
}
dict set areas shared [expr {$movable_area - [tcl::mathop::+ {*}[dict values $areas]]}]

set steps [expr {round($width / $grid)}]
set widths [dict create]
set remainders {}
foreach column [dict keys $areas] {
  set share [expr {$steps * [dict get $areas $column] / $movable_area}]
  dict set widths $column [expr {int($share)}]
  lappend remainders [list $column [expr {$share - int($share)}]]
}
set left [expr {$steps - [tcl::mathop::+ {*}[dict values $widths]]}]
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
  dict incr widths [lindex $entry 0]
}

# regions
# The global placer and the legalizer both keep a group's cells inside its
# region and every other cell out of it, whatever the region type. Cells left
# outside all groups could not leave the fenced area in global placement
# (GPL-0305), so the columns tile the core and every cell joins one of them.
# INCLUSIVE is the type because nothing needs keeping out beyond that.
set x 0.0
foreach column {state0 state1 shared state2 state3 dfe} {
  set column_width [expr {$grid * [dict get $widths $column]}]
  set region [odb::dbRegion_create $block $column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x] [$core yMin] \
    [ord::microns_to_dbu [expr {$x + $column_width}]] [$core yMax]
  set group [odb::dbGroup_create $region $column]
  foreach inst [dict get $members $column] {
    $group addInst $inst
  }
  puts [format "column %-6s x %6.3f to %6.3f um, %5d cells, %7.1f um2, %4.1f%%" \
    $column $x [expr {$x + $column_width}] [llength [dict get $members $column]] \
    [dict get $areas $column] \
    [expr {100.0 * [dict get $areas $column] / $column_width / $height}]]
  set x [expr {$x + $column_width}]
}
puts [format "movable cells %.1f um2 in %.1f um2 of core" $movable_area [expr {$width * $height}]]

write_db build/mlse_tile/2_4_regions.odb
