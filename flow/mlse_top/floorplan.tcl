# mlse_top floorplan: die, tile row, keep-outs, taps and pins

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/../common/outline.tcl
set build $::env(MLSE_TOP_BUILD)
set started [clock seconds]

read_top_lefs
read_top_liberty
read_verilog $build/synth/1_synth.v
link_design mlse_top

# Die
# The rows fill the die but for one row at the north and south edges, because
# pdngen drops the vias of a rail that lies on the die edge and would leave
# that row's cells unconnected.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]]
source $platform/openRoad/make_tracks.tcl

# Tile row
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mlse_tile"} continue
  if {![regexp {g_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> index]} {
    error "tile instance [$inst getName] is not g_tile\[k\].u_tile"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 16} {
  error "found [dict size $tiles] tiles, expected 16"
}
dict for {index inst} $tiles {
  set x [expr {$west_end + $index * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $south_strip] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Keep-outs and taps
# Rows stop 0.54 um short of a tile's sides and 1.08 um short of its north
# and south edges, which leaves 5.40 um of rows in every channel and room for
# the vias onto the tile's edge pins.
set halo_x 0.54
set halo_y 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Pin geometry
# North and south pins sit on M5, the tile pins' own layer. The pass-through
# runs on M6 over the tiles, so its pins are M6 at both ends. The remaining
# east-edge pins are on M4.
proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc edge_pin {name layer edge position} {
  global die_width die_height
  set depth 0.240
  set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
  switch $edge {
    north { set center [list $position [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
    south { set center [list $position [expr {$depth / 2}]]; set size [list $width $depth] }
    west { set center [list [expr {$depth / 2}] $position]; set size [list $depth $width] }
    east { set center [list [expr {$die_width - $depth / 2}] $position]; set size [list $depth $width] }
  }
  place_pin -pin_name $name -layer $layer -location $center -pin_size $size
}

# Symbols, over their tiles
# Symbol i belongs to tile i/6, and its seven bits spread evenly over the
# width of that tile, bit 0 to the west.
edge_pin sym_valid M5 north [snap 4.32 0.012 0.048]
for {set symbol 0} {$symbol < 96} {incr symbol} {
  set tile [expr {$symbol / 6}]
  for {set bit 0} {$bit < 7} {incr bit} {
    set slot [expr {($symbol % 6) * 7 + $bit}]
    set x [expr {$west_end + $tile * $tile_pitch + ($slot + 0.5) * $tile_width / 42}]
    edge_pin "sym_data\[[expr {7 * $symbol + $bit}]\]" M5 north [snap $x 0.012 0.048]
  }
}

# Decisions, under their tiles
edge_pin dec_valid M5 south [snap 4.32 0.012 0.048]
for {set bit 0} {$bit < 192} {incr bit} {
  set tile [expr {$bit / 12}]
  set x [expr {$west_end + $tile * $tile_pitch + ($bit % 12 + 0.5) * $tile_width / 12}]
  edge_pin "dec_data\[$bit\]" M5 south [snap $x 0.012 0.048]
}

# Pass-through, straight across
# Bit b enters and leaves at the same height, spread over the tile row.
for {set bit 0} {$bit < 392} {incr bit} {
  set y [snap [expr {$south_strip + ($bit + 0.5) * $tile_height / 392}] 0.016 0.064]
  edge_pin "txb_in\[$bit\]" M6 west $y
  edge_pin "txb_out\[$bit\]" M6 east $y
}

# Clocks, resets, APB and scan on the east edge
# The clock enters at the north-east corner, where the trunk along the north
# strip starts, and the rest follow southwards every 0.96 um.
set east_pins {core_clk core_rst_n pclk presetn psel penable pwrite}
for {set bit 0} {$bit < 12} {incr bit} { lappend east_pins "paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend east_pins "pwdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend east_pins "prdata\[$bit\]" }
lappend east_pins pready pslverr scan_en test_mode
for {set bit 0} {$bit < 36} {incr bit} { lappend east_pins "scan_in\[$bit\]" }
for {set bit 0} {$bit < 36} {incr bit} { lappend east_pins "scan_out\[$bit\]" }
set y [expr {$die_height - 3.24}]
foreach name $east_pins {
  edge_pin $name M4 east [snap $y 0.012 0.048]
  set y [expr {$y - 0.96}]
}

set unplaced [lmap term [[ord::get_db_block] getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
  $term getName
}]
if {[llength $unplaced]} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}

write_db $build/2_1_floorplan.odb
puts "floorplan: [dict size $tiles] tiles, [llength [[ord::get_db_block] getBTerms]] pins,\
  [expr {[clock seconds] - $started}] s"
