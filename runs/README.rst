Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
5% derates, 27 ps setup uncertainty and ideal clocks until the clock tree is
built. Commit is the commit whose files made the figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Depth sweep
     - be6bde4
     - tile
     - synthesis, depths 4 to 8
     -
     -
     -
     -
     -
     - 5,113 to 6,706
     - :doc:`2026-12-23-depth-sweep`
   * - First-cut outline
     - be6bde4
     - tile
     - placement failed (GPL-0305, DPL-0016)
     -
     -
     -
     -
     -
     - 6,211 in 7,243 of core
     - :doc:`2026-12-23-depth-sweep`
   * - Tile placed
     - b1baac1
     - tile
     - detailed placement
     - +0.6
     - 0.0
     - not run
     - not run
     - not run
     - 5,468 (56.4%)
     - :doc:`2026-12-24-tile-placed`
   * - Top placed
     - c48f319
     - top
     - detailed placement, on placed-tile views
     - -9.8
     - -12.2
     - +7.0 (placed, ideal)
     - not run
     - not run
     - 17,794 cells of its own
     - :doc:`2026-12-24-top-placed`
   * - Tile routed, first whole run
     - c48f319 and the first back-end scripts
     - tile
     - GDS, whole ``signoff`` run
     - -102.9
     - -2,183
     - +0.7 (FF)
     - 0
     - 0
     - 5,531 (57.7%)
     - :doc:`2026-12-24-tile-routed`
   * - Tile, second pass
     - 9605a37
     - tile
     - GDS, whole ``signoff`` run
     - +8.7
     - 0.0
     - +4.5 (FF)
     - 0
     - 0
     - 5,539 (57.8%)
     - :doc:`2026-12-24-tile-second-pass`
   * - Top routed, first pass
     - 2adae0b
     - top
     - GDS, whole ``signoff`` run (FAIL)
     - -808.8
     - -89,244 (flow), -75,090 (``signoff``)
     - -257.4 (FF)
     - 0 after 28 rounds
     - 0 router violations; deck: 2,906 markers in 2 rules on 418 of 2,088 windows
     - 4,388 of the top's own
     - :doc:`2026-12-24-top-routed`, :doc:`2026-12-24-top-second-pass`
   * - Top global-route trials
     - 0a3783f
     - top
     - global route
     - -1309.0 to -208.1 before repair
     - -108,431 to -3,531
     - -173.4 to -55.8 (FF)
     - 281 to 0
     - not run
     -
     - :doc:`2026-12-24-top-second-pass`
   * - Top routed, second pass
     - 9b5930e
     - top
     - GDS, whole ``signoff`` run
     - -148.8
     - -305
     - -41.0 (func FF), -69.7 (shift SS)
     - 0 after 6 rounds
     - 0 router violations; deck 0 on 418 of 2,088 windows
     - 25,054 cells of the top's own
     - :doc:`2026-12-24-top-second-pass`
   * - Top drop, own analysis, tiles' current along their straps
     - 9b5930e (b769835 for the script)
     - top
     - static drop at TT, per rail
     -
     -
     -
     -
     -
     - 0.85% VDD, 0.53% VSS against 1.6%
     - :doc:`2026-12-24-top-ir-standin`
   * - Hand-off views of the second pass
     - 9605a37 tile, 9b5930e top (1aa2f48 for the scripts)
     - both
     - views written and read back
     -
     -
     -
     -
     -
     - 60 of 60 read-back items pass
     - :doc:`2026-12-24-handoff-views`
   * - Clock tree trials
     - f8ff341 to f3cde2f
     - both
     - clock tree, placed estimate
     - -30.3 (top, global route of the kept tree)
     - -97.3
     - +9.5 (top, global route)
     - 0
     - not run
     - tile registers 315 to 392 ps; top registers 752.6 to 779.5 ps (SS)
     - :doc:`2026-12-24-clock-tree-trials`
   * - Tile routed, third pass
     - 661599a
     - tile
     - GDS, whole ``signoff`` run (OPEN, recorded)
     - +12.3
     - 0.0
     - +2.3 (SS), +2.5 (FF)
     - 0
     - 0
     - 5,545 (57.9%)
     - :doc:`2026-12-24-third-pass`
   * - Top routed, third pass (before the eco stage's repair)
     - 3485a4b
     - top
     - GDS, whole ``signoff`` run (OPEN)
     - -55.1
     - -215
     - -38.3 (FF), -10.8 (shift SS)
     - 0
     - 0 router violations, deck 0
     - 27,845 cells of the top's own
     - :doc:`2026-12-24-third-pass`
   * - Handover run on the final netlists
     - 661599a tile, 3485a4b top
     - both
     - gate-level simulation, no delays
     -
     -
     -
     -
     -
     - 96 symbols a cycle, 10 handovers each way in 48,000 cycles
     - :doc:`2026-12-24-handover-netlists`
   * - Tile power by detector mode
     - fc9d55b (1cf4c44 for the scripts)
     - tile
     - power at TT, routed and extracted, simulated activity
     -
     -
     -
     -
     -
     - 29.20 mW (MLSE) and 5.56 mW (DFE), gating saves 1.15 mW (3.8%) and 24.80 mW (81.7%), SLVT 25.55% of cells
     - :doc:`2026-12-25-tile-power-by-mode`
   * - Tile routed, fourth pass (net4117 split)
     - fc9d55b
     - tile
     - GDS, whole ``signoff`` run (PASS, recorded)
     - +12.1
     - 0.0
     - +2.4 (SS), +2.1 (FF)
     - 0
     - 0
     - 5,546 (57.9%)
     - :doc:`2026-12-25-fourth-pass`
   * - Top routed, fourth pass (eco stage and Vt balance)
     - 1a8e55e
     - top
     - GDS, whole ``signoff`` run (FAIL on three stale pending rows; hold FF, slew, FF skew open)
     - +10.5
     - 0.0
     - +4.5 (SS), -13.2 (FF)
     - 0
     - 0 router violations, deck 0
     - 29,029 cells of the top's own
     - :doc:`2026-12-25-fourth-pass`
   * - Top routed, fourth pass (clock repeater stage and Vt balance)
     - ff19436
     - top
     - GDS, whole ``signoff`` run (OPEN, recorded)
     - +10.2
     - 0.0
     - +3.0 (SS), -11.7 (FF)
     - 0
     - 0 router violations, deck 0
     - 29,054 cells of the top's own
     - :doc:`2026-12-25-fourth-pass`
   * - Top routed, fifth pass (hold buffers and slew repeaters, 60 ps into tiles)
     - b68ee2c
     - top
     - GDS, whole ``signoff`` run (OPEN on the tool's drop item alone, recorded); flat timing FAIL on 6 slew pins inside tiles
     - +10.1
     - 0.0
     - +4.0 (SS), +4.1 (FF)
     - 0
     - 0 router violations, deck 0
     - 29,183 cells of the top's own
     - :doc:`2026-12-25-fifth-pass`
   * - Top routed, fifth pass (slew stage into the tiles)
     - 5d58536
     - top
     - GDS, whole ``signoff`` run (OPEN on the tool's drop item alone, recorded); flat timing FAIL on 1 slew pin inside a tile (322.9 ps)
     - +9.4
     - 0.0
     - +4.0 (SS), +3.5 (FF)
     - 0
     - 0 router violations, deck 0
     - 29,277 cells of the top's own
     - :doc:`2026-12-25-fifth-pass`
   * - Top hold stage in one round (260 slew nets, tile pins over 230 ps)
     - 0939796
     - top
     - hold stage stopped on DRT-1231, rerouted in the same session: 165 violations left; not carried on
     -
     -
     -
     - 0
     - 165 router violations
     -
     - :doc:`2026-12-25-sixth-pass`
   * - Top routed, sixth pass (hold stage in three rounds of one session each)
     - 6ef179c
     - top
     - GDS, whole ``signoff`` run (OPEN on the tool's drop item alone, recorded); flat timing PASS; views rebuilt, read back 60/60
     - +9.3
     - 0.0
     - +4.0 (SS), +4.1 (FF)
     - 0
     - 0 router violations, deck 0
     - 29,277 cells of the top's own
     - :doc:`2026-12-25-sixth-pass`
   * - Top hold round 1 again on 14 router threads (12 before)
     - 2fffe78
     - top
     - hold round 1 only: same violations at every iteration, DEF and SPEF identical to the 12-thread round
     -
     -
     -
     - 0
     - 0 router violations
     -
     - :doc:`2026-12-25-clean-top`
   * - Top from a clean clone (``make top-final``, routes on 14 threads, tile of fc9d55b not rebuilt)
     - 2fffe78
     - top
     - GDS in 4.6 hours; another top than that of 6ef179c (placed on the fourth tile's views); whole ``signoff`` run OPEN on the tool's drop item alone; flat timing PASS
     - +2.0
     - 0.0
     - +2.4 (SS), +1.1 (FF), both modes
     - 0
     - 0 router violations
     - 28,636 cells of the top's own
     - :doc:`2026-12-25-clean-top`
   * - Tile placement again from one database, four runs
     - 9f7443c
     - tile
     - placement: three different results of the mirroring pass, one or two cells apart; all else identical
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-26-tile-rebuilt`
   * - Tile from an empty folder, no mirroring pass, routes on 14 threads
     - 681bb60
     - tile
     - GDS in 68.5 min; whole ``signoff`` run OPEN on clocks (port skew 45.8 ps at SS, clock-pin slew 100.1 ps at TT)
     - +27.6
     - 0.0
     - +7.8 (SS), +3.5 (FF)
     - 0
     - 0 router violations
     - 5,542.7
     - :doc:`2026-12-26-tile-rebuilt`
   * - Tile, tree step after the builder (drivers to the middle of their loads, long leaves cut)
     - 01508c6
     - tile
     - stopped at the route stage's gate (-19.6 ps at global route)
     - -19.6
     - -208.6
     - +5.0
     - 0
     -
     -
     - :doc:`2026-12-26-tile-rebuilt`
   * - Tile, route gate at 25 ps and the end register in the eco swaps
     - 1c3b25d
     - tile
     - eco analysis +2.5 ps; eco route stopped (DRT-1231 on an SE pin)
     - +2.5
     - 0.0
     - +4.1
     - 0
     -
     -
     - :doc:`2026-12-26-tile-rebuilt`
   * - Tile, eco stage routing the whole tile after its slew split
     - d5cf3b8
     - tile
     - GDS by ``make`` from an empty folder; whole ``signoff`` run PASS (recorded); own checks pass
     - +19.8
     - 0.0
     - +14.3 (SS), +3.5 (FF)
     - 0
     - 0 router violations, deck pass
     - 5,536.2
     - :doc:`2026-12-26-tile-rebuilt`
   * - Top by ``make`` on the tile of d5cf3b8, first final files
     - d5cf3b8
     - top
     - GDS; flat timing FAIL (func SS, -5.1 ps into tile 15 at ``win_data_q[72]``, +42.4 ps in the top alone)
     - +2.8
     - 0.0
     - +3.8 (SS), +1.6 (FF)
     - 0
     - 0 router violations
     -
     - :doc:`2026-12-26-top-rebuilt`
   * - Top, final stage with the margin into the tiles again (12 cells to SLVT)
     - 740722e
     - top
     - GDS; whole ``signoff`` run OPEN on the tool's drop item alone (recorded); flat timing and own checks pass
     - +2.8
     - 0.0
     - +3.8 (SS), +1.6 (FF)
     - 0
     - 0 router violations, deck pass
     - 3,969.2 (own cells)
     - :doc:`2026-12-26-top-rebuilt`
   * - Power by level and group, tile by detector mode (rebuilt levels)
     - 740722e
     - both
     - top 333.5 mW at TT (own cells 36.8, tiles 296.8); tile by mode 29.08 mW (MLSE), 5.48 mW (DFE)
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-26-power`
   * - Top with a slew limit on the tiles' inputs in the flow's stages, no clock repeater stage, clock balance again in the final stage
     - 144d143
     - top
     - GDS in 4.5 hours (three routes after detailed routing, hold round 1 run twice after DRT-1231); whole ``signoff`` run OPEN on the tool's drop item alone (recorded); flat timing and own checks pass
     - +4.6
     - 0.0
     - +8.5 (SS), +2.3 (FF), both modes
     - 0
     - 0 router violations, deck pass
     - 4,159.2 (own cells)
     - :doc:`2026-12-26-top-fewer-routes`
   * - Top on the tile's views after its detailed routing up to its own detailed route; hold rounds look for hold after their repeaters; router probes
     - 3bd07fb, 82ff089
     - top
     - final files in 4.3 hours (hold round 1 stopped once on an output port endpoint, run again with 82ff089; round 2 routed for three slew nets only); whole ``signoff`` run OPEN on the tool's drop item alone (recorded); flat timing, check_final, views, scan and reset pass
     - +4.0
     - 0.0
     - +10.6 (SS), +2.5 (FF)
     - 0
     - 0 router violations
     -
     - :doc:`2026-12-27-top-beside-tile`
   * - Release 1.0: ``make -j2 -k signoff`` from a clean checkout, then ``signoff run --release`` at each level
     - 0063716
     - both
     - GDS of both levels; tile ``signoff`` PASS, release FAIL (own bench's control mutants); top ``signoff`` FAIL (drop item of the tool open, ``levels`` read the tile's release run), release FAIL (drop item, tile release); own checks and views pass; 5.3 hours
     - +4.6 (top), +19.8 (tile)
     - 0.0
     - +11.4 (SS), +2.5 (FF) top; +14.3 (SS), +3.5 (FF) tile
     - 0
     - 0 router violations, deck pass at both levels
     - 4,143 (top's own cells)
     - :doc:`2026-12-27-release-1.0`
   * - Tile on a denser grid (M5 straps every 4.032 um), power and drop at steady trellis operation
     - 78ff4df, 7231e22, babe993
     - tile
     - GDS; ``signoff --only power,ir,slack,clocks``: setup FAIL (scan enable rerouted on M3), drop 0.190% (VDD), 0.166% (VSS) at 30.47 mW; reverted in b0e73bc
     - -77.5
     - -63,790
     - +0.5
     - 2 after the post-route repair, 0 at detailed route
     - 0 router violations
     -
     - :doc:`2026-12-27-trellis-power-and-model-ocv`
   * - Tile of the release's layout at steady trellis operation
     - b5c595d (tile scripts), bench, configurations and view scripts of 2d0b6e4
     - tile
     - GDS (routed picture the release's byte for byte); ``signoff --only power,ir`` at steady trellis operation: 29.72 mW, drop 0.224% (VDD), 0.220% (VSS), PASS (after detailed routing 29.63 mW, 0.248%, 0.202%); hand-off models with the block's OCV, read-back PASS
     - +19.6 (flow's final report)
     - 0.0
     - +14.3 (SS), +3.5 (FF), flow's final report
     - 0
     - not run
     -
     - :doc:`2026-12-27-trellis-power-and-model-ocv`
   * - Tile, whole ``signoff`` run at steady trellis operation on the release's layout (recorded), and its power and drop by detector mode
     - d14a1b2
     - tile
     - ``signoff`` PASS (27 passed): 29.72 mW, drop 0.224% (VDD), 0.220% (VSS); handover workload 18.56 mW, 0.261%, 0.208%; DFE alone 5.50 mW, drop FAIL on VDD, 0.461% (0.194% VSS)
     - +19.8
     - 0.0
     - +14.3 (SS), +3.5 (FF)
     - 0
     - 0 router violations, deck pass
     - 5,536.2
     - :doc:`2026-12-28-rebuild-on-ocv-views`
   * - Top on the tile of the release's layout, with the tile's views with OCV and 45 ps kept into a tile; steady trellis power (recorded)
     - b6b45fc, final stage 992ddda
     - top
     - ``signoff`` OPEN (28 passed; open: ir, a ``tool:`` row, 6.83% / 5.67%): 512.2 mW; stand-in drop 1.059% / 0.794% PASS; hand-off models with OCV written at c2d1c5a, read-back 60 of 60 PASS
     - +5.0
     - 0.0
     - +7.5 (SS), +1.8 (FF)
     - 0
     - 0, LVS clean
     - 4,131.5 (own cells)
     - :doc:`2026-12-28-rebuild-on-ocv-views`, :doc:`2026-12-28-edge-straps-and-top-models`
   * - Tile with a VDD edge strap at each side (recorded), and its power and drop by detector mode
     - c2d1c5a (tile scripts of 90c1fe8)
     - tile
     - ``signoff`` PASS (27 passed): 29.89 mW, drop 0.234% (VDD), 0.211% (VSS); handover workload 18.70 mW, 0.180%, 0.173%; DFE alone 5.61 mW, 0.175%, 0.173%
     - +23.8
     - 0.0
     - +14.1 (SS), +3.4 (FF)
     - 0
     - 0 router violations, deck pass
     - 5,551.1
     - :doc:`2026-12-28-edge-straps-and-top-models`
   * - Top on the tile with edge straps, first eco stage (the tiles' clock drivers moved to the tiles' origins)
     - c2d1c5a
     - top
     - balance stage; stopped in the hold stage
     - +6.3 (balance)
     - 0.0
     - -352.7 (FF, into tile 2 through an 868 ps clock edge)
     - 0 at global route
     - not run
     -
     - :doc:`2026-12-28-edge-straps-and-top-models`
   * - Top on the tile with edge straps, eco stage mended
     - 9b156a3
     - top
     - balance stage; hold stage running at this record
     - +10.4 (balance)
     - 0.0
     - -50.3 (FF, balance; the hold stage's to mend)
     - 0 at global route
     - not run
     -
     - :doc:`2026-12-28-edge-straps-and-top-models`
   * - Top on the tile with edge straps to its final files, sign-off (recorded), own checks, views, and power and drop by detector mode
     - 9b156a3 (tile c2d1c5a; ``signoff`` at a24f3df)
     - top
     - ``signoff`` OPEN (28 passed; open: ir, a ``tool:`` row, 5.54% / 5.70%): 515.5 mW; stand-in drop 1.050% / 0.801% PASS (handover 1.004% / 0.576%, DFE 0.963% / 0.503%); flat timing, scan, reset, netlist bench pass; views read back 60 of 60
     - +10.0
     - 0.0
     - +6.9 (SS), +3.4 (FF)
     - 0
     - 0, LVS clean
     - 4,161.1 (own cells)
     - :doc:`2026-12-29-top-on-edge-strap-tile`
