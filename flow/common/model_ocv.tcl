# Block OCV on the check arcs of a timing model
#
# write_timing_model times the level without its derates. A chip's
# set_timing_derate reaches a model's delay arcs, which are cell delays, but
# OpenSTA derates check arcs only with -cell_check, so each setup and hold
# constraint gets here the difference that the level's own derates make to
# its port's margin, for each data edge. Call model_margins before and after
# model_derates, once the model is written, then add_check_ocv.

# the derates of constraints/*.sdc
proc model_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# setup and hold margin of every clocked input, {clock_port pin check edge}
proc model_margins {} {
  set clocks [get_clocks *]
  set clock_ports {}
  foreach clock $clocks {
    dict set clock_ports [get_name $clock] [get_name [get_property $clock sources]]
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name ni [dict values $clock_ports]} {
      lappend inputs $name
    }
  }
  # The group is named: unset_clock_groups -all stops on a command that this
  # OpenROAD lacks (unset_clock_groups_asynchronous_all).
  if {[llength $clocks] > 1} {
    set_clock_groups -name model_ocv_async -asynchronous \
      {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
  }

  set margins {}
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach name $inputs {
      set port [get_ports $name]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {$setup ne "INF"} {
          dict set margins [list [dict get $clock_ports $clock_name] $name setup $edge] \
            [expr {$period - $setup}]
        }
        if {$hold ne "INF"} {
          dict set margins [list [dict get $clock_ports $clock_name] $name hold $edge] [expr {-$hold}]
        }
      }
    }
    unset_input_delay -clock $clock [get_ports $inputs]
  }
  if {[llength $clocks] > 1} {
    unset_clock_groups -asynchronous -name model_ocv_async
  }
  return $margins
}

# Adds after - before to each setup_rising and hold_rising constraint of the
# Liberty file, and returns the largest share of each check.
proc add_check_ocv {liberty before after} {
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file

  set pin ""
  set related ""
  set check ""
  set edge ""
  set edited 0
  set largest {setup 0.0 hold 0.0}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set check ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set check ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      if {[string match {*_falling} $type]} {
        error "model_ocv: $type on $pin in $liberty"
      }
      set check [expr {$type eq "setup_rising" ? "setup" : $type eq "hold_rising" ? "hold" : ""}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set key [list $related $pin $check $edge]
      if {![dict exists $before $key] || ![dict exists $after $key]} {
        error "model_ocv: no margin of $check $edge at $pin against $related"
      }
      set share [expr {[dict get $after $key] - [dict get $before $key]}]
      if {$share < 0} {
        error "model_ocv: the derates shorten $check $edge at $pin by [expr {-$share}] ps"
      }
      if {$share > [dict get $largest $check]} {
        dict set largest $check $share
      }
      set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $share}]}]
      set line "$head[join $values {, }]$tail"
      incr edited
    }
    lappend output $line
  }
  if {!$edited} {
    error "model_ocv: no check arc in $liberty"
  }

  set file [open $liberty w]
  puts -nonewline $file [join $output \n]
  close $file
  puts [format "model_ocv: %d constraints of %s; largest share %.2f ps setup, %.2f ps hold" \
    $edited [file tail $liberty] [dict get $largest setup] [dict get $largest hold]]
  return $largest
}
