# Read-back check of one level's hand-off views against its routed layout

set level $::env(CHECK_LEVEL)
set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set check_prefix handoff_
source flow/common/check_result.tcl

# Ports of the level's RTL module, one {name direction} a bit, with the
# widths worked out from the package's parameters.
proc rtl_ports {level} {
  set file [open rtl/mlse_pkg.sv]
  set package [read $file]
  close $file
  set values {}
  foreach {-> name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $package] {
    dict set values $name [expr [substitute $values $value]]
  }

  set file [open rtl/$level.sv]
  set source [read $file]
  close $file
  set start [string first "\nmodule $level " $source]
  set end [string first ");" $source $start]
  if {$start < 0 || $end < 0} {
    error "no module header of $level in rtl/$level.sv"
  }
  set header [string range $source $start $end]
  foreach {-> name value} [regexp -all -inline {parameter\s+int\s+(\w+)\s*=\s*([^,\n]+)} $header] {
    dict set values $name [expr [substitute $values $value]]
  }

  set bits {}
  foreach line [split $header \n] {
    if {![regexp {^\s*(input|output)\M} $line]} continue
    if {![regexp {^\s*(input|output)\s+logic\s*(?:\[(.+):([^:\]]+)\])?\s*(\w+)\s*,?\s*$} $line \
            -> direction msb lsb name]} {
      error "unparsed port line in rtl/$level.sv: $line"
    }
    if {$msb eq ""} {
      lappend bits $name $direction
      continue
    }
    set msb [expr [substitute $values $msb]]
    set lsb [expr [substitute $values $lsb]]
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend bits "$name\[$bit\]" $direction
    }
  }
  if {![llength $bits]} {
    error "no ports in the header of $level in rtl/$level.sv"
  }
  return $bits
}

proc substitute {values text} {
  regsub -all {mlse_pkg::} $text {} text
  dict for {name value} $values {
    regsub -all "\\m$name\\M" $text $value text
  }
  return $text
}

# Ports compared bit by bit, as {name direction} lists
proc compare_ports {item expected found} {
  set missing {}
  set wrong {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend wrong "$name [dict get $found $name]"
    }
  }
  set extra [lmap name [dict keys $found] {
    if {[dict exists $expected $name]} continue
    set name
  }]
  result $item [expr {![llength $missing] && ![llength $wrong] && ![llength $extra]}] \
    [format "%d ports; missing %s, direction %s, extra %s" [dict size $found] \
      [summary $missing] [summary $wrong] [summary $extra]]
}

proc summary {names} {
  if {![llength $names]} {
    return none
  }
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "and [expr {[llength $names] - 3}] more"
  }
  return [join $shown ", "]
}

proc read_kit_liberty {corner} {
  global platform
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    set kit [string toupper $corner]
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2*.lib*]] {
      if {[string match *_250407.* $lib]} continue
      read_liberty $lib
    }
  }
}

# Figures of every port against each clock: setup and hold margins of the
# inputs, latest and earliest clock-to-output of the outputs. Each clock is
# taken alone, with the others in groups of their own, so that a port's
# figure against one clock is not hidden by another's.
proc port_figures {} {
  set clocks [lmap clock [get_clocks *] {get_name $clock}]
  set clock_ports [lmap clock [get_clocks *] {get_name [get_property $clock sources]}]
  # OpenSTA gives an input that nothing reads 0 ps of slack rather than
  # none. Such an input is left out, as it is on the model's side, where its
  # pin has no arc.
  set inputs [lmap port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_ports} continue
    set net [get_nets -quiet $name]
    if {$net eq "" || [get_pins -quiet -of_objects $net] eq ""} continue
    set name
  }]
  set outputs [lmap port [all_outputs] {get_name $port}]
  if {[llength $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
  }
  set_load 4 [all_outputs]

  set figures {}
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach name $inputs {
      set setup [get_property [get_ports $name] slack_max]
      set hold [get_property [get_ports $name] slack_min]
      if {$setup ne "INF"} {
        dict set figures [list $clock $name setup] [expr {$period - $setup}]
      }
      if {$hold ne "INF"} {
        dict set figures [list $clock $name hold] [expr {-$hold}]
      }
    }
    foreach name $outputs {
      set late [get_property [get_ports $name] slack_max]
      set early [get_property [get_ports $name] slack_min]
      if {$late ne "INF"} {
        dict set figures [list $clock $name late] [expr {$period - $late}]
      }
      if {$early ne "INF"} {
        dict set figures [list $clock $name early] $early
      }
    }
    unset_input_delay -clock $clock [get_ports $inputs]
    unset_output_delay -clock $clock [get_ports $outputs]
  }

  # insertion delay, with the tiles' own trees
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  set clock ""
  set edge ""
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      dict set figures [list $clock ${edge}_min insertion] $early
      dict set figures [list $clock ${edge}_max insertion] $late
    }
  }
  return $figures
}

switch $step {
  abstract {
    # The database's own view of its pins, supply straps and layers
    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [$die dx]
    set height [$die dy]

    proc side {box} {
      global width height
      lassign $box left bottom right top
      set sides {}
      if {$left == 0} { lappend sides west }
      if {$right == $width} { lappend sides east }
      if {$bottom == 0} { lappend sides south }
      if {$top == $height} { lappend sides north }
      return [join $sides +]
    }

    set database_pins {}
    set database_layers {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend database_pins [$bterm getName] \
            [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          dict set database_layers [[$box getTechLayer] getName] 1
        }
      }
    }
    set supply_layers [dict get {mlse_tile {M5} mlse_top {M8 M9}} $level]
    set database_straps {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            foreach cut [$via getBoxes] {
              dict set database_layers [[$cut getTechLayer] getName] 1
            }
            continue
          }
          set layer [[$box getTechLayer] getName]
          dict set database_layers $layer 1
          if {[$box getWireShapeType] eq "STRIPE" && $layer in $supply_layers} {
            dict lappend database_straps [$net getName] \
              [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
          set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          foreach cut [$via getBoxes] {
            dict set database_layers [[$cut getTechLayer] getName] 1
          }
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
          dict set database_layers [[$decoder getLayer] getName] 1
        }
      }
    }

    # The LEF, read into a database of its own
    set lef_db [odb::dbDatabase_create]
    odb::read_lef $lef_db $platform/lef/asap7_tech_1x_201209.lef
    odb::read_lef $lef_db $views/$level.lef
    set master [$lef_db findMaster $level]
    if {$master eq "NULL"} {
      error "$views/$level.lef has no macro $level"
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) / [[$lef_db getTech] getDbUnitsPerMicron]}]
    proc scaled {box} {
      global scale
      lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {round($value * $scale)}
      }
    }

    result lef_size [expr {[$master getWidth] * $scale == $width && [$master getHeight] * $scale == $height \
                             && [$die xMin] == 0 && [$die yMin] == 0}] \
      [format "%.3f x %.3f um against the die %.3f x %.3f um" \
        [expr {[$master getWidth] / double([[$lef_db getTech] getDbUnitsPerMicron])}] \
        [expr {[$master getHeight] / double([[$lef_db getTech] getDbUnitsPerMicron])}] \
        [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]

    # pins against the database and the RTL
    set lef_pins {}
    set lef_straps {}
    set lef_ports {}
    set lef_sides {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set shape [list [[$box getTechLayer] getName] {*}[scaled $box]]
          if {[$mterm getSigType] in {POWER GROUND}} {
            dict lappend lef_straps $name $shape
          } else {
            dict lappend lef_pins $name $shape
            dict incr lef_sides "[side [lrange $shape 1 end]] [lindex $shape 0]"
          }
        }
      }
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_ports $name [string tolower [$mterm getIoType]]
      }
    }
    compare_ports lef_ports [rtl_ports $level] $lef_ports

    set moved {}
    set off_edge {}
    dict for {name shapes} $database_pins {
      if {![dict exists $lef_pins $name]} continue
      if {[lsort $shapes] ne [lsort [dict get $lef_pins $name]]} {
        lappend moved $name
      }
      foreach shape [dict get $lef_pins $name] {
        if {[side [lrange $shape 1 end]] eq ""} {
          lappend off_edge $name
        }
      }
    }
    set missing [lmap name [dict keys $database_pins] {
      if {[dict exists $lef_pins $name]} continue
      set name
    }]
    result lef_pins [expr {![llength $moved] && ![llength $missing]}] \
      "[dict size $lef_pins] signal pins; layer or place differs from the database: [summary $moved]; not in the LEF: [summary $missing]"
    result lef_sides [expr {![llength $off_edge]}] \
      "[join [lmap {key count} $lef_sides {format "%s %d" $key $count}] ", "]; off the edge: [summary $off_edge]"

    # supply pins on the straps
    set straps_ok 1
    set figure {}
    foreach net {VDD VSS} {
      set expected [lsort [expr {[dict exists $database_straps $net] ? [dict get $database_straps $net] : {}}]]
      set found [lsort [expr {[dict exists $lef_straps $net] ? [dict get $lef_straps $net] : {}}]]
      if {![llength $expected] || $expected ne $found} {
        set straps_ok 0
      }
      set mterm [$master findMTerm $net]
      set use [expr {$mterm eq "NULL" ? "none" : [$mterm getSigType]}]
      if {$use ne [dict get {VDD POWER VSS GROUND} $net]} {
        set straps_ok 0
      }
      lappend figure "$net $use [llength $found] of [llength $expected] straps"
    }
    result lef_supply $straps_ok "[join $figure ", "] on $supply_layers"

    # Every routing layer that the level uses is blocked over the whole
    # outline, and every cut layer lies between two blocked layers.
    set blocked {}
    foreach box [$master getObstructions] {
      lassign [scaled $box] left bottom right top
      if {$left <= 0 && $bottom <= 0 && $right >= $width && $top >= $height} {
        dict set blocked [[$box getTechLayer] getName] 1
      }
    }
    set open_layers {}
    set tech [ord::get_db_tech]
    foreach name [lsort [dict keys $database_layers]] {
      set layer [$tech findLayer $name]
      if {[$layer getType] eq "ROUTING"} {
        if {![dict exists $blocked $name]} {
          lappend open_layers $name
        }
      } elseif {[$layer getType] eq "CUT"} {
        if {![dict exists $blocked [[$layer getLowerLayer] getName]] \
              || ![dict exists $blocked [[$layer getUpperLayer] getName]]} {
          lappend open_layers $name
        }
      }
    }
    result lef_blockages [expr {![llength $open_layers]}] \
      "used [join [lsort -dictionary [dict keys $database_layers]] " "]; blocked [join [lsort -dictionary [dict keys $blocked]] " "]; open: [summary $open_layers]"
  }

  ports {
    # Liberty and netlist ports against the RTL
    set expected [rtl_ports $level]
    foreach corner {ss ff} {
      set liberty $views/${level}_$corner.lib
      read_liberty $liberty
      set found {}
      foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        if {[$pin is_bus]} continue
        dict set found [get_name $pin] [get_property $pin direction]
      }
      compare_ports liberty_ports_$corner $expected $found

      set file [open $liberty]
      set text [read $file]
      close $file
      set supply [regexp -all {pg_pin\("(VDD|VSS)"\)} $text]
      result liberty_supply_$corner [expr {$supply == 2}] "$supply of 2 supply pins as pg_pin"
    }

    read_kit_liberty ss
    if {$level eq "mlse_top"} {
      read_liberty $::env(CHECK_TILE_VIEWS)/mlse_tile_ss.lib
    }
    read_verilog $views/$level.v
    link_design $level
    set found {}
    foreach port [concat [all_inputs] [all_outputs]] {
      dict set found [get_name $port] [get_property $port direction]
    }
    compare_ports netlist_ports $expected $found

    # Every net with a driver and a load has parasitics in both SPEF files.
    foreach corner {ss ff} {
      read_spef $views/${level}_$corner.spef
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set annotation [sta::redirect_string_end]
      set missing {}
      foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] \
                            + [llength [get_ports -quiet -of_objects $net]] > 1} {
          lappend missing $name
        }
      }
      if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no annotation count in the report of ${level}_$corner.spef"
      }
      result spef_$corner [expr {![llength $missing]}] \
        "$unannotated drivers without parasitics, of them with a load: [summary $missing]"
    }
  }

  timing_netlist {
    # The level's own timing at one corner, from its netlist and SPEF
    set corner $::env(CHECK_CORNER)
    read_kit_liberty $corner
    if {$level eq "mlse_top"} {
      read_liberty $::env(CHECK_TILE_VIEWS)/mlse_tile_$corner.lib
    }
    read_verilog $views/$level.v
    link_design $level
    read_spef $views/${level}_$corner.spef
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]

    # the level's own OCV, as in its constraints
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set figures [port_figures]
    set file [open $::env(CHECK_FIGURES) w]
    dict for {key value} $figures {
      puts $file "$key $value"
    }
    close $file
    result netlist_$corner [expr {[dict size $figures] > 0}] "[dict size $figures] figures of ports and clocks"
  }

  timing_model {
    # The same figures from the Liberty model in a wrapper, against the
    # netlist's
    set corner $::env(CHECK_CORNER)
    set tolerance $::env(CHECK_TOLERANCE)
    set ports [rtl_ports $level]
    set buses {}
    dict for {name direction} $ports {
      regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit
      if {$bit eq ""} {
        dict set buses $base [list $direction {}]
      } else {
        dict set buses $base [list $direction [expr {[dict exists $buses $base] \
          ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]]
      }
    }
    set wrapper $::env(CHECK_WORK)/${level}_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name spec} $buses {
      lassign $spec direction msb
      puts $file "  $direction [expr {$msb eq {} ? {} : "\[$msb:0\] "}]$name;"
    }
    puts $file "  $level block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file

    read_liberty $views/${level}_$corner.lib
    read_verilog $wrapper
    link_design ${level}_wrapper
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]

    # A chip's OCV at the same 5% derates the model's delay arcs and leaves
    # its check arcs as written.
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set model [port_figures]

    set file [open $::env(CHECK_FIGURES)]
    set netlist {}
    foreach line [split [read $file] \n] {
      if {[llength $line] == 4} {
        dict set netlist [lrange $line 0 2] [lindex $line 3]
      }
    }
    close $file
    if {![dict size $netlist]} {
      error "no netlist figures in $::env(CHECK_FIGURES)"
    }

    # Setup, hold, the latest clock-to-output and the insertion delay must
    # agree. The model has a single clock-to-output table, so the earliest
    # is reported only.
    foreach kind {setup hold late insertion early} {
      set early_worst {}
      set worst ""
      set worst_key ""
      set unmatched {}
      set count 0
      foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $model]]] {
        if {[lindex $key 2] ne $kind} continue
        if {![dict exists $netlist $key] || ![dict exists $model $key]} {
          lappend unmatched [lrange $key 0 1]
          continue
        }
        incr count
        set difference [expr {[dict get $model $key] - [dict get $netlist $key]}]
        lassign $key clock port
        if {![dict exists $early_worst $clock] || $difference > [lindex [dict get $early_worst $clock] 0]} {
          dict set early_worst $clock [list $difference $port]
        }
        if {$worst eq "" || abs($difference) > abs($worst)} {
          set worst $difference
          set worst_key [lrange $key 0 1]
        }
      }
      if {$worst eq ""} {
        set worst 0.0
      }
      set figure [format "%d arcs, model - netlist at most %+.2f ps (%s); no counterpart: %s" \
        $count $worst [join $worst_key " "] [summary $unmatched]]
      if {$kind eq "early"} {
        foreach clock [lsort [dict keys $early_worst]] {
          puts [format "NOTE %-20s model above the earliest clock-to-output by up to %.2f ps at %s" \
            ${kind}_${corner}_$clock [lindex [dict get $early_worst $clock] 0] \
            [lindex [dict get $early_worst $clock] 1]]
        }
        continue
      }
      result ${kind}_$corner [expr {$count > 0 && ![llength $unmatched] && abs($worst) <= $tolerance}] $figure
    }
  }

  sdc {
    # Each mode's written SDC, on the netlist and SPEF at SS
    set mode $::env(CHECK_MODE)
    read_kit_liberty ss
    if {$level eq "mlse_top"} {
      read_liberty $::env(CHECK_TILE_VIEWS)/mlse_tile_ss.lib
    }
    read_verilog $views/$level.v
    link_design $level
    read_spef $views/${level}_ss.spef
    sta::redirect_string_begin
    set failed [catch {read_sdc $views/$level.$mode.routed.sdc} message]
    set log [sta::redirect_string_end]
    set warnings [regexp -all -line {^(Warning|Error)} $log]
    result sdc_$mode [expr {!$failed && !$warnings}] \
      [expr {$failed ? $message : "$warnings warnings; [llength [get_clocks *]] clocks"}]
    if {!$failed} {
      report_worst_slack -max -digits 1
      report_worst_slack -min -digits 1
    }
  }

  default {
    error "unknown step $step"
  }
}

if {$failures} {
  puts "check_views $level $step: $failures failed"
  exit 1
}
puts "check_views $level $step: passed"
