Top with limits on the tiles' inputs: fewer routes after detailed routing
========================================================================

The top of 740722e took 4.9 hours, 3.2 of them in five routes after
detailed routing (eco, clock repeaters, three hold rounds), each 33 to 37
minutes of router time whatever it carried. This run asks why those routes
had so much to do, fixes the cause in the scripts, and rebuilds the top with
``make top-final`` on the same tile (scripts of d5cf3b8, views unchanged).

Cause: the tiles' inputs had no slew limit
------------------------------------------

The routed 740722e top (its eco stage's extraction of the detailed route,
read with ``build/diag/slew``'s query of every input pin over 200 ps at SS):

===============================  ======  ======  ======  ======
Pins over (ps)                   200     250     290     320
===============================  ======  ======  ======  ======
Tile inputs                      1,310   765     563     369
Pass-through                     166     68      42      22
Other                            457     40      7       0
===============================  ======  ======  ======  ======

The worst was ``g_tile[15]`` ``ref_level[103]`` at 775.4 ps: four tiles of
20.7 fF each (the tile's view) behind one BUFx24 over 176 um of M2 to M4.
The tile's view sets no ``max_transition`` on its inputs, so repair at
placement, global route and the eco stage never saw these pins, although
the placement estimate already read 863 of them over 250 ps
(``g_tile[0]`` ``ref_level[103]`` 687 ps). Everything that later stages did
about them (177 drivers made stronger by the clock repeater stage, 130 and
80 nets given repeaters by hold rounds 1 and 2) came from that.

Changes
-------

- 272a795: the flow's stages read a copy of the tile's views with
  ``max_transition`` 250 ps on each of its 242 inputs
  (``flow/mlse_top/tile_limits.py``, which stops on a view without input
  pins: seen on a one-line library). Sign-off, the views and the own checks
  read the views as written. The clock repeater stage is gone: its rule for
  clock buffer inputs over 150 ps runs in the eco stage before that stage's
  route, and the hold stage keeps it for what rerouting moves. The hold
  stage's round 1 takes tile pins over 250 ps with one repeater for all
  slow loads, where two rounds took 300 ps halfway and then 250 ps.
- 709c495: the balance and final stages share their Vt swap loops
  (``vt_swaps.tcl``). On the 740722e databases the balance report, the
  final margin report and the final DEF are identical to those of the
  loops they replace.
- 3e1a08b: the final stage runs the balance's clock steps again, then the
  setup and hold swaps, on the hold stage's last extraction, each clock
  step taken back if it takes the worst hold below zero
  (``clock_balance.tcl``, shared with the balance stage; on the 740722e
  databases the balance report is identical, and the final stage brought
  the port registers from 47.9 to 34.8 ps from their mean at SS).
- 144d143: from round 2 on, the hold stage gives a pin over the limits
  that sign-off and flat timing hold its repeater whatever its setup.

Stages
------

``make top-final`` from an empty ``build/mlse_top`` on the tile of
d5cf3b8, one invocation, each stage on 4 threads and its routes on 14. The
stages to the balance ran the scripts of 709c495; the balance stage's
script at 3e1a08b (clock steps moved to ``clock_balance.tcl``) gives the
same report on the 740722e databases. Hold round 1 ran the scripts of
3e1a08b; its retry, rounds 2 and 3 and the final stage those of 144d143,
whose change to the hold stage applies from round 2 on.

==============================  =========  ================================================
Stage                           Time       Report lines (740722e in brackets)
==============================  =========  ================================================
Synthesis, floorplan, grid      0.6 min
Placement                       4.3 min    17,728 cells (16,721); setup +11.8 ps (+9.1);
                                           tile pins over 250 ps at the placement
                                           estimate: 0
Clock tree                      4.5 min
Global route and repair         31.6 min   0 overflowing edges; 0 slew violations
                                           (128); setup before repair -55.2 ps
                                           (-133.6), after +3.1 (-4.2)
Detailed route                  35.2 min   (42.8 min) 0 violations
Eco stage, full reroute         44.4 min   (46.0 min) before: setup -31.0 ps, hold
                                           -39.4 ps (FF); 39 pins over the slew limit
                                           (88, without the tile pins); after: 3;
                                           6 clock repeaters; 830 cells new, resized
                                           or moved; 0 violations
Clock repeater stage            --         (43.1 min) no longer a stage
Balance                         2.6 min    setup -43.2 -> +6.6 ps (294 cells to SLVT);
                                           port registers 37.4 ps (SS), 54.8 ps (FF)
                                           from their mean
Hold stage, round 1             103.9 min  19 register inputs, 21 clock buffer inputs,
                                           25 nets; 69 cells. The first attempt
                                           stopped after 49.8 min in the router on
                                           DRT-1231 (previous_data[381]/SI, a net it
                                           had not touched); the retry in a new
                                           session with that net rerouted took
                                           54.1 min, 0 violations
Hold stage, round 2             41.5 min   4 register inputs, 2 nets (the two that
                                           round 1 left for setup, see below);
                                           7 cells; 0 violations
Hold stage, round 3             0.9 min    nothing to do, no route
Final files                     1.9 min    clock: 44 buffers below the taps, port
                                           registers 48.3 -> 38.8 ps (SS), 41.0 ->
                                           42.4 ps (FF) from their mean; 59 cells to
                                           SLVT; setup +4.6 ps (SS), hold +2.3 ps (FF)
Top, ``make top-final``         4.5 hours  (4.9 hours); 3.7 hours without the retry
==============================  =========  ================================================

Detailed routing saw 12 tile pins over 250 ps and 1 over 320 ps, where the
740722e top had 765 and 369. After it, the top had three routes (eco, hold
rounds 1 and 2) where the 740722e top had five, but the DRT-1231 stop in
round 1 cost one more; each route took 35 to 54 minutes.

The eco stage's rule for clock buffer inputs works on the global route's
estimate of the wires it moves. It gave repeaters to 6 inputs; a leaf
driver that it had moved (``wire14117``, eight registers of tile 10's tap)
read under 150 ps on that estimate, and 415 ps at its input once routed,
155 ps of delay, so the balance stage met a clock it could not even out
(``input_data[449]`` 54.8 ps from the mean at FF). The hold stage's first
round gave that input and 20 others a repeater, after the balance; 3e1a08b
runs the clock balance again in the final stage for that reason.

Sign-off
--------

``signoff run signoff/mlse_top.toml -j 8 --record`` on the final files
(73 minutes, beside the own checks):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2104 s
   OPEN  ir           0 of 2 items passed, 2555 s
           fail drop/VDD: 4.2653 % (at most 1.6), 29.9 mV at g_tile[1].u_tile (71.532, 139.32) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4396 s
   SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: ir

=============================  =====================  =====================
Figure                         740722e                144d143
=============================  =====================  =====================
Setup, func SS / TT / FF       +2.8 / +167.0 / +224.4  +4.6 / +164.1 / +220.0
Setup, shift SS                +67.7                  +99.3
Hold, SS / TT / FF             +3.8 / +6.8 / +1.6     +8.5 / +6.8 / +2.3
Port skew, SS / TT / FF        38.4 / 24.4 / 28.9     33.5 / 25.6 / 41.3
Clock-pin slew (TT)            38.4                   37.0
Worst slew (SS)                303.9                  296.3
Top's own cells (SLVT)         29,639 (10.5%)         30,605 (9.9%)
Power (TT)                     333.5 mW               333.9 mW
Drop, tool item VDD / VSS      4.27% / 3.55%          4.27% / 3.55%
DRC, LVS, routing              pass                   pass
=============================  =====================  =====================

Slacks and skews in ps. The port skew at FF (41.3 ps, ``input_data[348]``)
is the nearest to the 45.2 ps limit; the final stage's clock balance held
every step to non-negative hold and brought SS from 48.3 to 38.8 ps from
the mean by its own measure, but not FF (41.0 to 42.4 ps).

Own checks on the final files
-----------------------------

Flat timing of the top with all sixteen tiles (``flow/common/flat_timing.sh``):

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS   result
   func   ss            4.6          0.0        8.5          0.0   pass
   func   ff          220.0          0.0        2.3          0.0   pass
   shift  ss           99.3          0.0        8.5          0.0   pass
   shift  ff          439.6          0.0        2.3          0.0   pass
     setup top_to_tile       12.9 ps  input_data[22]$_DFF_P_/QN -> g_tile[15].u_tile/win_data_q[92]$_DFF_P_/D
     0 pins over their slew limit
   FLAT TIMING PASS

The worst path into a tile reads +12.9 ps flat (``win_data[92]`` of tile
15, the net that hold round 2 gave a repeater with 57 ps of setup, which
the final stage's swaps brought back), where the 740722e top read
``dfe_en`` into tile 0 at +3.9 ps.

``make ir-check`` (the project's drop analysis with each tile's current
along its straps, which stands in for the tool's item): 1.016% (VDD) and
0.611% (VSS) at the top's cells against 1.6%, 0.547% and 0.531% at the
tiles' straps. Scan shift through all 36 chains, the four-state reset
simulation and the bench's 16 runs on the final netlists (FIGURE lines as
on the RTL: 10 handovers each way in 48,000 cycles) pass.

``check_final`` of the top passes (SLVT 9.9% of 30,605 cells, channels
6.48 um). The clock report gives the top's registers 771.6 to 841.0 ps at
SS and 460.0 to 514.6 ps at FF (core_clk). The hand-off views, built by
``make views`` from copies of the final folders (below) and read back:
``check_views: PASS``, 61 lines, the top's port arcs within 2.04 ps of the
netlist.

What went wrong
---------------

- The hold stage's first round stopped on DRT-1231 after 49.8 minutes and
  ran again, as the stage provides; that cost as much as the round itself.
  The cause (a pin of a net that the round did not touch, next to a new
  cell) is not fixed; padding around the stage's new cells is the next
  thing to try.
- 3e1a08b changed ``flow/mlse_top.mk`` while this run was in its hold
  stage. The synthesis stamp hashes that file, so the own checks' ``make
  views`` began to rebuild the top from synthesis and had rewritten the
  placement and clock tree databases when it was stopped. The final folder,
  which the top's ``signoff`` and the own checks read, was written before
  and was not touched; the views were then built from copies of the final
  folders (``make views HANDOFF_TOP_FINAL=... HANDOFF_TILE_FINAL=...
  HANDOFF_TILE_VIEWS=... HANDOFF_OUT=build/handoff144``). A later ``make
  top-final`` in this folder reruns the top from global route.
- The balance, hold and final stages ran scripts of three commits within
  one ``make`` (see Stages). A run from a clean checkout of 144d143 runs
  them all with the same scripts; it has not been made.

Runtime
-------

By this run's stage times ``make -j2 -k signoff`` from a clean checkout
takes about 6.7 hours: the tile's 80 minutes, the top's 4.5 hours with the
tile's ``signoff`` beside it, then the top's ``signoff`` (73 minutes here,
beside the own checks). Without the second run of hold round 1 it would be
about 5.9 hours. Both are over the 4.5 hours that such a run may take, and
the whole run has not been made. What is left: the DRT-1231 stops, the
global route stage (31.6 minutes, most of it in repair), and the two
routes (eco stage and hold round 1) that each rebuild every worker region
of the die.
