# Flat timing of mlse_top with every mlse_tile instance read from its own netlist and SPEF

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_SESSION_DIR)
file mkdir $out
file delete $out/result.txt

proc note {key value} {
  set file [open $::out/result.txt a]
  puts $file "$key $value"
  close $file
}
note mode $mode
note corner $corner

# Liberty
# SS reads the tile flow's WC list and FF its BC list, the libraries that
# both levels were repaired against.
source $::env(FLAT_VARS)
suppress_msg 1212
set library_list [dict get {ss WC_LIB_FILES ff BC_LIB_FILES} $corner]
foreach lib $::env($library_list) {
  read_liberty $lib
}

# netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mlse_top

set tile_names {}
foreach tile [get_cells -filter "ref_name == mlse_tile" *] {
  lappend tile_names [get_full_name $tile]
}
set tile_names [lsort -dictionary $tile_names]
note tile_instances [llength $tile_names]
if {[llength $tile_names] != 16} {
  error "expected 16 mlse_tile instances, found [llength $tile_names]"
}

# Parasitics
# The top's SPEF is read first. A top-level read replaces a net's parasitics,
# while a read into an instance adds the tile's part of each port net to the
# top's part of that net.
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach name $tile_names {
  read_spef -path $name $::env(FLAT_TILE_SPEF)
}

proc tile_of {name} {
  set name [string map {\\ {}} $name]
  foreach tile $::tile_names {
    if {[string first "$tile/" $name] == 0} { return $tile }
  }
  return ""
}

# A driver whose net reaches no pin or port has nothing to annotate.
proc unloaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    return 1
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1}
}

# Annotation by level
# An unannotated driver counts where it stands. A partially annotated one
# counts in a tile only when it and every load that its parasitics miss lie
# in tiles, because a net that crosses the tile's edge is complete only with
# the top's SPEF.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set counts {unannotated_tile 0 unannotated_top 0 partial_tile 0 partial_top 0 unloaded 0}
set missed {}
proc count_partial {} {
  if {[llength $::missed]} {
    set level tile
    foreach pin [list $::driver {*}$::missed] {
      if {[tile_of $pin] eq ""} { set level top }
    }
    dict incr ::counts partial_$level
  }
  set ::missed {}
}
set file [open $out/annotation.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    set reported($section) $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    count_partial
    if {$section eq "partial"} {
      continue
    } elseif {[unloaded $driver]} {
      dict incr counts unloaded
    } else {
      dict incr counts unannotated_[expr {[tile_of $driver] ne "" ? "tile" : "top"}]
    }
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
    lappend missed $load
  } else {
    error "unread line in the annotation report: $line"
  }
}
close $file
count_partial
foreach section {unannotated partial} {
  if {![info exists reported($section)]} {
    error "the annotation report gives no count of $section drivers"
  }
  set listed [expr {[dict get $counts ${section}_tile] + [dict get $counts ${section}_top]}]
  if {$section eq "unannotated"} {
    incr listed [dict get $counts unloaded]
  }
  if {$reported($section) != $listed} {
    error "the annotation report lists a different number of $section drivers than it counts"
  }
}
dict for {key count} $counts {
  note $key $count
}

# constraints
# The SDC takes its port budgets from the mean clock arrival once the tree
# is built. At the top's own level the tiles are macros, which that mean
# leaves out (signoff's sdc.tcl skips every block), so the budgets count from
# the top's own registers. Flat, the tiles' registers would join the mean
# and move it to theirs: on the third routed top the reference moved 46 ps
# at FF, and every input read a hold miss that the top alone does not have.
# The procedure that lists the registers is therefore wrapped, each time the
# SDC sources it, to leave out the pins inside a tile.
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
          if {[tile_of [sta::get_full_name $pin]] eq ""} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
    incr ::flat_sdc_wrapped
  }
  return $result
}
set ::flat_sdc_wrapped 0
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
rename ::source ""
rename ::flat_source ::source
if {!$::flat_sdc_wrapped} {
  error "the SDC did not source signoff's sdc.tcl, so the port budgets' registers could not be limited to the top's"
}
note sdc_wrapped $::flat_sdc_wrapped
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  note reference_$clock $pin
}

# Clock gates held open
# OpenSTA passes no rising edge through an ASAP7 ICG whose SE or ENA is
# constant 1, because the true condition of its falling-only arc disables
# the default arc. We leave such a pin unknown (warning 1521 on that pin),
# so that the registers behind the gate are timed.
set held_open {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {SE ENA} && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_open $pin
    }
  }
}
if {[llength $held_open]} {
  set_logic_dc $held_open
}
foreach pin $held_open {
  if {[sta::pin_sim_logic_value $pin] ne "X"} {
    error "[get_full_name $pin] is still held at [sta::pin_sim_logic_value $pin]"
  }
}
note clock_gates_held_open [llength $held_open]

# timing coverage
check_setup -verbose -no_clock -unconstrained_endpoints -loops > $out/check_setup.rpt
set coverage {unclocked 0 unconstrained 0 loops 0}
set file [open $out/check_setup.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    switch -glob -- $what {
      "unclocked register*" { dict set coverage unclocked $count }
      "unconstrained endpoint*" { dict set coverage unconstrained $count }
      "*loop*" { dict set coverage loops $count }
      default { error "unread line in the check_setup report: $line" }
    }
  } elseif {![regexp {^\s} $line] && [string trim $line] ne ""} {
    error "unread line in the check_setup report: $line"
  }
}
close $file
dict for {key count} $coverage {
  note $key $count
}

# slack
foreach {side check} {max setup min hold} {
  note ${check}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  note ${check}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
  report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 \
    -format end -digits 1 > $out/${check}_endpoints.rpt

  # worst path of each kind among the worst endpoints
  set worst {}
  set paths [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack]
  note ${check}_paths_classified [llength $paths]
  foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set from_tile [tile_of $from]
    set to_tile [tile_of $to]
    if {$from_tile eq "" && $to_tile eq ""} {
      set kind top
    } elseif {$from_tile eq ""} {
      set kind top_to_tile
    } elseif {$to_tile eq ""} {
      set kind tile_to_top
    } elseif {$from_tile eq $to_tile} {
      set kind tile
    } else {
      set kind tile_to_tile
    }
    if {![dict exists $worst $kind]} {
      dict set worst $kind 1
      note "${check}_worst_$kind" [format "%.1f %s %s" [get_property $path slack] $from $to]
    }
  }
}

# Slew
# Every pin that has a limit, the tiles' insides too. The tile's timing view
# sets no limit on its input ports, so the top alone does not see a slow
# edge into a tile; the tile's input cells do. report_check_types lists the
# violators only, one line each.
report_check_types -max_slew -violators -digits 1 > $out/slew.rpt
set violations 0
set worst_slew ""
set file [open $out/slew.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    incr violations
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $limit $pin]
    }
  } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
    error "unread line in the slew report: $line"
  }
}
close $file
note slew_violations $violations
if {$violations} {
  note slew_worst [format "%.1f %.1f %s" {*}$worst_slew]
}

# Worst path inside a tile
# The worst path to each tile register is listed, and the first that starts
# in the same tile is taken. A search from the registers (-from) is avoided,
# because it crashed sta on this design once the SPEFs were read.
set tile_registers {}
foreach register [all_registers] {
  if {[tile_of [get_full_name $register]] ne ""} {
    lappend tile_registers $register
  }
}
foreach {side check} {max setup min hold} {
  set inside ""
  foreach path [find_timing_paths -path_delay $side -to $tile_registers \
      -group_path_count [llength $tile_registers] -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[tile_of $from] ne "" && [tile_of $from] eq [tile_of $to]} {
      set inside [format "%.1f %s %s" [get_property $path slack] $from $to]
      break
    }
  }
  if {$inside eq ""} {
    error "no $check path inside a tile"
  }
  note ${check}_worst_inside $inside
}

note status complete
