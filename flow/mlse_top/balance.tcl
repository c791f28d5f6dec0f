# mlse_top clock balance and timing by threshold-voltage swaps on the routed top
#
# A cell of another Vt has the same footprint and pins, so these swaps need
# no placement or routing: the routed database keeps its wires, and the
# parasitics extracted here stay those of the final files.

source [file dirname [info script]]/libraries.tcl
set root [file normalize [file dirname [info script]]/../..]
set build $::env(MLSE_TOP_BUILD)
set reports $build/reports
set started [clock seconds]

read_top_corners
read_db $build/5_route.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics, extracted in a session of their own, which keeps the router's
# patches in this one.
exec env EXTRACT_DB=$build/5_route.odb EXTRACT_SPEF=$build/5_4_balance.spef \
  openroad -exit -no_init -threads 4 [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_spef -corner WC $build/5_4_balance.spef
read_spef -corner BC $build/5_4_balance.spef
set ::clock_tree_built 1
read_sdc $root/constraints/mlse_top.func.sdc
set_propagated_clock [all_clocks]

set report [open $reports/5_4_balance.rpt w]
source [file dirname [info script]]/vt_swaps.tcl
source [file dirname [info script]]/clock_balance.tcl

# Port registers and the clock balance (clock_balance.tcl)
set port_pins [port_clock_pins]
puts $report "port registers: [llength $port_pins]"
puts $report "before: [slack_summary]"
puts $report "before: port registers' clock [port_spread]"
flush $report
set tree_swaps [balance_tree $report]
set clock_swaps [balance_leaves $report]
puts $report "clock: $tree_swaps tree nodes and $clock_swaps buffers below the taps swapped; [slack_summary]"

# Constraints again
# The port budgets count from the register nearest the mean clock arrival
# when the constraints are read, which the balance above has moved: read
# with the old reference, the first trial's input paths came out 14 ps
# worse at sign-off than here.
read_sdc $root/constraints/mlse_top.func.sdc
set_propagated_clock [all_clocks]
puts $report "constraints read again: [slack_summary]"

# Setup
# The third routed top missed setup by 55 ps at SS on the wrap-around bits
# (previous-cycle register over tile 15 to the warm-up register, 690 um
# through six RVT BUFx16f). Cells on the paths within 10 ps, and on paths
# into a tile within 45 ps, go to SLVT (vt_swaps.tcl).
set setup_swaps [setup_swaps $report 0]

# Hold
# Cells on data paths that miss hold go a step slower (vt_swaps.tcl).
set hold_swaps [hold_swaps $report]

puts $report "after: [slack_summary]"
puts $report "after: port registers' clock [port_spread]"
puts $report "swaps: $tree_swaps tree nodes, $clock_swaps buffers below the taps, $setup_swaps for setup, $hold_swaps for hold"
close $report
puts [exec cat $reports/5_4_balance.rpt]

write_db $build/5_4_balance.odb
puts "balance: [expr {[clock seconds] - $started}] s"
