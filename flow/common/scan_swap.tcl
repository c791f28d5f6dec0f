# ASAP7 scan flops in place of the plain ones

# A session without a design reads SCAN_INPUT_DB and writes SCAN_OUTPUT_DB.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SCAN_INPUT_DB)
}
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port scan_en
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
  set enable_port $::env(SCAN_ENABLE_PORT)
}
set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL" || [$enable_bterm getNet] eq "NULL"} {
  error "scan enable port $enable_port is missing or unconnected"
}
set enable_net [$enable_bterm getNet]

# swap
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and Vt,
# under the same name. SI takes the flop's own QN until the chains are
# stitched by location after global placement. That keeps the placer free of
# one long tie net and loads QN as the chain will.
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[123])_ASAP7_75t_([A-Z]+)$} $plain -> edge drive vt]} {
    continue
  }
  set scan_name SDF${edge}${drive}_ASAP7_75t_${vt}
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan twin $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets QN]} {
    set output_net [odb::dbNet_create $block ${name}_qn]
    dict set nets QN $output_net
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  dict incr swapped "$plain -> $scan_name"
}
global_connect

# report
set total 0
dict for {pair count} $swapped {
  puts [format "scan swap: %6d  %s" $count $pair]
  incr total $count
}
puts "scan swap: $total flops swapped"

set left 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "scan swap: [$inst getName] ($master) has no scan twin"
    incr left
  } elseif {[regexp {^SDF[HL]} $master]} {
    incr scan_flops
  }
}
puts "scan swap: $scan_flops scan flops, $left plain flops or latches left"
if {$left} {
  error "scan swap left $left plain flops or latches"
}

if {[info exists ::env(SCAN_OUTPUT_DB)]} {
  write_db $::env(SCAN_OUTPUT_DB)
}
