# Scan chains stitched by placement (ASAP7)
#
# Run after global placement and before repair, so that repair buffers the
# chain nets like any other.

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SCAN_INPUT_DB)
}
set block [ord::get_db_block]
set report_dir $::env(SCAN_REPORT_DIR)

# The first register of mlse_sync2, in the core and in the APB domain alike.
set sync_first_stage {(^|\.)first_stage(\$|$)}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc scan_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^SDF[HL]x}          { return flop }
    {^(BUF|HB[0-9])}     { return buffer }
    {^(INV|CKINV)}       { return inverter }
    {^ICG}               { return clock_gate }
    {^TIE(LO|HI)}        { return tie }
  }
  return logic
}

proc scan_clock_root {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [list [$driver getName] $inverted]
    }
    set inst [$driver getInst]
    switch [scan_cell_kind $inst] {
      clock_gate { set net [[$inst findITerm CLK] getNet] }
      buffer     { set net [[$inst findITerm A] getNet] }
      inverter   {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      default    { return "" }
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# own chains
# A chain is ours when its scan_out bit is driven by a tie cell, perhaps
# through the port buffer. At the top the tiles' chains come out of the tile
# instances and are left alone.
set chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set sink $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      break
    }
    set inst [$driver getInst]
    set kind [scan_cell_kind $inst]
    if {$kind eq "buffer"} {
      set sink [$inst findITerm A]
      set net [$sink getNet]
    } elseif {$kind eq "tie"} {
      dict set chains $index [dict create sink $sink tie $inst]
      break
    } else {
      break
    }
  }
}
if {![dict size $chains]} {
  error "no scan_out bit is tied off, so there is no chain to stitch (already stitched?)"
}

# chain heads
# The first SI takes the scan_in net, or the output of its port buffer.
dict for {index chain} $chains {
  set name "scan_in\[$index\]"
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || [scan_cell_kind $inst] ne "buffer"} {
      error "$name already drives [[lindex $loads 0] getName], so it is not free for a chain"
    }
    set net [[$inst findITerm Y] getNet]
  }
  dict set chains $index source $net
  set pin [$bterm getBBox]
  dict set chains $index pin [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

# flops by clock domain
set domains [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {[scan_cell_kind $inst] ne "flop"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
    error "$name is a falling-edge flop and would need its own place in the chain"
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "$name is not placed; stitch after global placement"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "$name has no clock"
  }
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [scan_clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  if {$root eq ""} {
    error "the clock of $name does not trace back to a port"
  }
  lassign $root port inverted
  if {$inverted} {
    error "$name is clocked by an inverted $port"
  }
  dict lappend domains $port [list $inst {*}[scan_center $inst]]
}
if {![dict size $domains]} {
  error "no scan flops found; run scan_swap.tcl first"
}

# chains per domain
# A chain never changes clock, since a pclk flop that feeds a core_clk flop
# would need a lockup latch. Every domain gets one chain, and each spare chain
# goes to the domain whose chains are longest at that point.
set order [lsort -decreasing -command {apply {{a b} {
  expr {[lindex $a 1] - [lindex $b 1]}
}}} [lmap {port members} $domains {list $port [llength $members]}]]
if {[llength $order] > [dict size $chains]} {
  error "[llength $order] clock domains need more than the [dict size $chains] chains of this level"
}
set shares [dict create]
foreach entry $order {
  dict set shares [lindex $entry 0] 1
}
for {set spare [expr {[dict size $chains] - [llength $order]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length -1
  foreach entry $order {
    lassign $entry port size
    set length [expr {double($size) / [dict get $shares $port]}]
    if {$length > $longest_length} {
      set longest $port
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# The largest domain takes the lowest chain numbers.
set assigned [dict create]
set free [lsort -integer [dict keys $chains]]
foreach entry $order {
  set port [lindex $entry 0]
  set count [dict get $shares $port]
  dict set assigned $port [lrange $free 0 [expr {$count - 1}]]
  set free [lrange $free $count end]
}

# order by location
# A domain is cut into strips of equal flop count from west to east, and
# strips go to its chains in the order of their scan_in pins. Each strip is
# walked in bands from the edge nearest its scan_in pin, alternating east and
# west. The band height minimizes the wire of a serpentine over evenly spread
# flops, sqrt(3 A / n), on whole rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set members_of [dict create]
dict for {port members} $domains {
  set indices [lsort -command [list apply {{chains a b} {
    set xa [lindex [dict get $chains $a pin] 0]
    set xb [lindex [dict get $chains $b pin] 0]
    expr {$xa == $xb ? $a - $b : $xa - $xb}
  }} $chains] [dict get $assigned $port]]
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  set count [llength $indices]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    dict set members_of [lindex $indices $strip] [lrange $members $first $last]
    dict set chains [lindex $indices $strip] domain $port
  }
}

dict for {index members} $members_of {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {double($x_max - $x_min + $row_height) * ($y_max - $y_min + $row_height)}]
  set rows [expr {max(1, round(sqrt(3.0 * $area / [llength $members]) / $row_height))}]
  set band_height [expr {$rows * $row_height}]

  lassign [dict get $chains $index pin] pin_x pin_y
  set from_north [expr {$pin_y > ($y_min + $y_max) / 2}]
  set eastward [expr {$pin_x < ($x_min + $x_max) / 2}]

  set bands [dict create]
  foreach member $members {
    lassign $member inst x y
    set offset [expr {$from_north ? $y_max - $y : $y - $y_min}]
    dict lappend bands [expr {$offset / $band_height}] $member
  }
  set chain {}
  foreach band [lsort -integer [dict keys $bands]] {
    set sorted [lsort -integer -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend chain {*}[lmap member $sorted {lindex $member 0}]
    set eastward [expr {!$eastward}]
  }
  dict set chains $index flops $chain
  dict set chains $index band_rows $rows
}

# synchronizers
# A first stage moves to just ahead of the flop that it feeds, so that its QN
# reaches one flop only and no chain can end on it.
set position [dict create]
dict for {index chain} $chains {
  foreach inst [dict get $chain flops] {
    dict set position $inst $index
  }
}
set moved 0
dict for {inst index} $position {
  if {![regexp $sync_first_stage [$inst getName]]} {
    continue
  }
  set nets [list [[$inst findITerm QN] getNet]]
  set next {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set kind [scan_cell_kind $load]
      if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "D"} {
        lappend next $load
      } elseif {$kind in {buffer inverter}} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $next] != 1 || ![dict exists $position [lindex $next 0]]} {
    puts "scan stitch: [$inst getName] feeds [llength $next] flops, left in place"
    continue
  }
  set from [dict get $position $inst]
  set flops [dict get $chains $from flops]
  set at [lsearch -exact $flops $inst]
  dict set chains $from flops [lreplace $flops $at $at]
  set to [dict get $position [lindex $next 0]]
  set flops [dict get $chains $to flops]
  set at [lsearch -exact $flops [lindex $next 0]]
  dict set chains $to flops [linsert $flops $at $inst]
  dict set position $inst $to
  incr moved
}

# chain ends
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  if {[llength $flops] < 2} {
    error "chain $index has [llength $flops] flops"
  }
  if {[regexp $sync_first_stage [[lindex $flops end] getName]]} {
    set flops [list {*}[lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    dict set chains $index flops $flops
  }
  if {[regexp $sync_first_stage [[lindex $flops end] getName]]} {
    error "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
}

# connect
dict for {index chain} $chains {
  set net [dict get $chain source]
  foreach inst [dict get $chain flops] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_qn]
      $output connect $net
    }
  }

  set sink [dict get $chain sink]
  $sink disconnect
  $sink connect $net

  # a tie cell left without loads goes
  set tie [dict get $chain tie]
  foreach iterm [$tie getITerms] {
    set tie_net [$iterm getNet]
    if {[$iterm isOutputSignal] && $tie_net ne "NULL"} {
      break
    }
  }
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# report
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir
set report [open $report_dir/scan_chains.rpt w]
set listing [open $report_dir/scan_chains.order w]
puts $report [format "%-6s %-10s %7s %10s %9s  %-s" chain clock flops wire_um band_rows "first flop / last flop"]
set total 0
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set wire 0
  set previous [dict get $chain pin]
  foreach inst $flops {
    set point [scan_center $inst]
    incr wire [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
    puts $listing "$index [$inst getName]"
  }
  puts $report [format "%-6d %-10s %7d %10.1f %9d  %s" $index [dict get $chain domain] [llength $flops] \
    [expr {double($wire) / $dbu}] [dict get $chain band_rows] [[lindex $flops 0] getName]]
  puts $report [format "%45s  %s" "" [[lindex $flops end] getName]]
  puts [format "scan stitch: chain %2d  %-10s %6d flops  %s ... %s" $index [dict get $chain domain] \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr total [llength $flops]
}
puts $report "total $total flops in [dict size $chains] chains, $moved synchronizer stages moved ahead of their second stage"
close $report
close $listing
puts "scan stitch: $total flops in [dict size $chains] chains"

if {[info exists ::env(SCAN_OUTPUT_DB)]} {
  write_db $::env(SCAN_OUTPUT_DB)
}
