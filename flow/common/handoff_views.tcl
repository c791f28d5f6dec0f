# Hand-off views of one level from its final routed database

set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
set final $::env(HANDOFF_FINAL)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set tile_views ""
if {$level eq "mlse_top"} {
  set tile_views $::env(HANDOFF_TILE_VIEWS)
}
file mkdir $out $out/reports

# Both levels map to the same three threshold voltages. The kit has two FF
# views of the RVT simple cells, and both levels were repaired against the
# 211120 one.
proc read_corner_liberty {kit {corner ""}} {
  global platform tile_views
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2*.lib*]] {
      if {[string match *_250407.* $lib]} continue
      read_liberty {*}$corner_option $lib
    }
  }
  if {$tile_views ne ""} {
    read_liberty {*}$corner_option $tile_views/mlse_tile_[string tolower $kit].lib
  }
}

source $platform/liberty_suppressions.tcl

switch $step {
  abstract {
    read_db $final/6_final.odb
    set block [ord::get_db_block]

    # Supply pins
    # The level's supply pins are its top straps: M5 in the tile, where the
    # top's stacks land, and the M8 and M9 mesh in the top, for the chip's
    # grid and bumps. The pin shapes that pdngen leaves where rails meet the
    # die edge are dropped, since nothing connects there.
    set supply_layers [dict get {mlse_tile {M5} mlse_top {M8 M9}} $level]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set bterm [$block findBTerm $net_name]
      if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set straps 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
          set layer [$box getTechLayer]
          if {[$layer getName] ni $supply_layers} continue
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $bpin setPlacementStatus FIRM
          incr straps
        }
      }
      if {$straps == 0} {
        error "$net_name has no strap on $supply_layers"
      }
      puts "$net_name: $straps supply pins on $supply_layers"
    }

    # Every layer that the level occupies is blocked over the whole outline,
    # so nothing is routed across the block below its top layer.
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }

  liberty {
    # One corner a session: with several corners loaded the fast model takes
    # the slow clock-to-output.
    set corner $::env(HANDOFF_CORNER)
    read_corner_liberty [string toupper $corner]
    read_db $final/6_final.odb
    read_spef $final/6_final.spef
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    set liberty $out/${level}_$corner.lib
    write_timing_model -library_name ${level}_$corner -cell_name $level $liberty

    source flow/common/model_ocv.tcl
    set before [model_margins]
    model_derates
    set after [model_margins]

    # insertion delay, with the tiles' own trees and the block's derates, early
    # for the smallest and late for the largest
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 3
    set latency_report [sta::redirect_string_end]
    set file [open $out/reports/${level}_$corner.clock_latency.rpt w]
    puts $file $latency_report
    close $file

    set file [open $liberty]
    set text [read $file]
    close $file

    # The model's clock tree path leaves each tile's own tree out of the
    # largest insertion delay, so that it can fall below the smallest one.
    # Both bounds are written again from the latency report.
    set latency {}
    set clock ""
    set edge ""
    foreach line [split $latency_report \n] {
      if {[regexp {^Clock (\S+)} $line -> clock]} continue
      if {[regexp {^(rise|fall) -> } $line -> edge]} continue
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
        dict set latency $clock $edge [list $early $late]
      }
    }
    foreach clock [get_clocks *] {
      if {![dict exists $latency [get_name $clock] rise] || ![dict exists $latency [get_name $clock] fall]} {
        error "no insertion delay of [get_name $clock] in the latency report"
      }
    }
    dict for {clock edges} $latency {
      set start [string first "pin(\"$clock\")" $text]
      set end [string first "\n    pin(" $text [expr {$start + 1}]]
      if {$start < 0 || $end < 0} {
        error "no clock pin $clock in $liberty"
      }
      set group [string range $text $start $end]
      set rise_table {cell_rise\(scalar\) \{\s+values\("}
      set fall_table {cell_rise\(scalar\) \{[^\}]*\}\s+cell_fall\(scalar\) \{\s+values\("}
      foreach {role index} {min_clock_tree_path 0 max_clock_tree_path 1} {
        foreach {table edge} [list $rise_table rise $fall_table fall] {
          set value [format %.5f [lindex [dict get $edges $edge] $index]]
          if {![regsub "(timing_type : $role;\\s+$table)\[^\"\]*" $group "\\1$value" group]} {
            error "no $role $edge delay on $clock in $liberty"
          }
        }
      }
      set text [string replace $text $start $end $group]
    }

    # The supply bterms come out as input pins. They are written as the
    # cell's power and ground pins instead, at the library's voltage.
    regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
    set supply_pins {}
    foreach {net type voltage_value} [list VDD primary_power $voltage VSS primary_ground 0] {
      if {![regsub "    pin\\(\"$net\"\\) \{\n\[^\}\]*\}\n" $text \
              "    pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}\n" text]} {
        error "no supply pin $net in $liberty"
      }
      append supply_pins "  voltage_map ($net, $voltage_value);\n"
    }
    regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$supply_pins" text
    set file [open $liberty w]
    puts -nonewline $file $text
    close $file

    # block OCV on the check arcs
    add_check_ocv $liberty $before $after
  }

  sdc {
    # The budgets count from the mean clock arrival at the port registers
    # once the tree is built, so each mode's SDC is read with both corners
    # and written out again with the reference pins that it chose.
    set mode $::env(HANDOFF_MODE)
    define_corners ss ff
    read_corner_liberty SS ss
    read_corner_liberty FF ff
    read_db $final/6_final.odb
    read_spef -corner ss $final/6_final.spef
    read_spef -corner ff $final/6_final.spef
    set ::clock_tree_built 1
    read_sdc constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 3 $out/$level.$mode.routed.sdc

    set report [open $out/reports/$level.$mode.clock_reference.rpt w]
    puts $report [format "%-10s %-8s %-8s %s" clock "ss (ps)" "ff (ps)" "reference pin"]
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      set pins [lmap key [array names ::clock_arrival::chosen $name,*] {lindex [split $key ,] 1}]
      puts $report [format "%-10s %-8.1f %-8.1f %s" $name \
        [mean_clock_arrival $name ss] [mean_clock_arrival $name ff] [join $pins " "]]
    }
    close $report
  }

  default {
    error "unknown step $step"
  }
}
