Top rebuilt by make on the signed-off tile
==========================================

The tops recorded before (6ef179c and the clean clone of 2fffe78) stood on
the views of the tile of fc9d55b, which ``make`` cannot rebuild
(:doc:`2026-12-26-tile-rebuilt`). This run built the top with ``make
top-final`` in the working checkout, on the views of the tile of d5cf3b8
that ``make tile-views`` had built from an empty folder and ``signoff``
had passed. The top's scripts were those of d5cf3b8 (unchanged since
681bb60, which dropped the mirroring pass) up to the hold stage, and those
of 740722e for the final files.

Stages
------

The run stopped once, with the session, after its detailed route had saved
``5_2_route.odb``. ``make top-final`` then went on from that database, since
no stage's inputs had changed. Each stage ran once, on 4 threads and its
routes on 14.

==============================  =========  ================================================
Stage                           Time       Report lines
==============================  =========  ================================================
Synthesis, floorplan, grid      0.8 min
Placement                       4.9 min
Clock tree                      4.0 min
Global route and repair         28.3 min   0 overflowing edges; setup -4.2 ps (SS),
                                           hold +9.2 ps (FF)
Detailed route                  42.8 min   0 violations after the 8th iteration
Eco stage, full reroute         46.0 min   before: setup -27.0 ps, hold -31.0 ps (FF);
                                           88 pins over the slew limit, 8 slow clock
                                           drivers; after: 2 pins, hold +10.0 ps;
                                           912 cells new, resized or moved; 0 violations
Clock repeater stage            43.1 min   25 clock buffer inputs over 150 ps, 177
                                           drivers of pins over 290 ps made stronger
Balance                         1.9 min    setup -40.8 -> +3.6 ps (185 cells to SLVT),
                                           port registers' latest 48.6 -> 33.9 ps after
                                           their mean (SS)
Hold stage, three rounds        119.4 min  144, 87 and 1 cells (hold buffers and slew
                                           repeaters); 43.5, 39.3 and 36.5 min;
                                           0 violations each
Final files                     1.3 min    setup +2.8 ps (SS), hold +3.8 (SS), +1.6 (FF)
Top, ``make top-final``         4.9 hours
==============================  =========  ================================================

Each of the five routes after detailed routing (eco, clock repeaters, three
hold rounds) took 33 to 37 minutes of router time, whether it carried
29,003 nets (the eco stage) or one repeater (the third hold round): the
router's first two iterations visit every worker region of the die.

Flat timing: a path into tile 15
--------------------------------

The first final files passed every own check that ran on them but flat
timing:

.. code-block:: text

   func   ss    -5.1 (setup WNS)   FAIL
   setup top_to_tile  -5.1 ps  input_data[2]$_DFF_P_/QN -> g_tile[15].u_tile/win_data_q[72]$_DFF_P_/D

The top alone read the same path at +42.4 ps into the tile's pin
``win_data[72]`` (five ``BUFx16f`` across the die, four of them RVT). The
balance stage keeps 60 ps on every path into a tile, since the tile's timing
view times the tile's inside without the 5% derates, but the hold stage's
three routes came after it and moved wires. 740722e runs the balance
stage's setup swaps once more in the final stage, on the hold stage's last
extraction, before the final files are written (``6_final_margin.rpt``):

.. code-block:: text

   before: setup 2.8 ps (TNS 0.0), hold 1.6 ps, both corners
   round 0: 3 endpoints within 10 ps (60 ps into a tile), 12 cells to SLVT
   round 1: 1 endpoints within 10 ps (60 ps into a tile), 0 cells to SLVT
   after: setup 2.8 ps (TNS 0.0), hold 1.6 ps, both corners; 12 cells to SLVT

The twelve cells are the two paths into tile 15 (``input_data[2]`` and
``input_data[11]``, each register, inverter and four repeaters). A cell of
another Vt keeps its footprint and pins, so the wires stay as routed.
Flat timing of the new final files with all sixteen tiles:

.. code-block:: text

   mode   corner  setup WNS  hold WNS  result
   func   ss          2.8       3.8    pass
   func   ff        224.4       1.6    pass
   shift  ss         67.7       3.8    pass
   shift  ff        413.9       1.6    pass
   setup top_to_tile   3.9 ps  u_broadcast_west.dfe_en$_DFF_P_/QN -> g_tile[0].u_tile/dfe_en_q$_SDFF_PP0_/D
   0 pins over their slew limit
   FLAT TIMING PASS

The worst path into a tile is now ``dfe_en`` into tile 0 at +3.9 ps flat,
which the top alone reads at +68.3 ps: the gap between the tile's view and
the tile's netlist reaches 64 ps on that path, so the 60 ps kept into the
tiles leaves it little.

Sign-off
--------

``signoff run signoff/mlse_top.toml --record`` on the final files of
740722e (54.5 minutes on 9 jobs, beside the own checks):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1756 s
           fail drop/VDD: 4.2656 % (at most 1.6), 29.9 mV at g_tile[1].u_tile (71.532, 139.32)
           fail drop/VSS: 3.5493 % (at most 1.6), 24.8 mV at g_tile[15].u_tile (688.416, 139.32)
   PASS  drc          3 of 3 items passed, 3261 s
   SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop item is the tool's open row (the solver puts each tile's current at
the tile's centre line, y = 139.32 um). Every other item passed:

======================================  ==============================  ==============================
Figure                                  This top (740722e)              Sixth pass (6ef179c)
======================================  ==============================  ==============================
Setup, func, SS / TT / FF (ps)          +2.8 / +167.0 / +224.4          +9.3 / +138.4 / +209.1
Setup, shift, SS / TT / FF (ps)         +67.7 / +284.3 / +413.9         +80.7 / +295.6 / +420.0
Hold, both modes, SS / TT / FF (ps)     +3.8 / +6.8 / +1.6              +4.0 / +8.8 / +4.1
Port-register skew, SS / TT / FF (ps)   38.4 / 24.4 / 28.9              32.3 / 34.1 / 35.0
Clock-pin slew, TT (ps)                 38.4                            38.9
Worst slew, SS (ps)                     303.9                           304.7
Drop, tool item, VDD / VSS              4.27% / 3.55%                   4.29% / 3.57%
DRC, router violations                  0, 0                            0, 0
Own cells, SLVT                         29,639, 10.5%                   29,277, 11.2%
Power (mW)                              333.5                           335.5
======================================  ==============================  ==============================

The worst setup path at SS is ``u_ref_table.ref_level[80]`` to
``u_mode_ctrl.auto_dfe``, every cell on it already SLVT. The worst hold is
a scan-input path between neighbouring window registers
(``input_data[264]`` to ``previous_data[263]``, SI) at FF.

Own checks
----------

On the final files of 740722e (``build/own16``):

* check_final: outline 717.984 x 288.360 um, aspect 2.490:1, 16 tiles on
  their places and grid, pitch 44.064 um, channels 6.48 um, SLVT 10.5% of
  29,639 cells (12.4% of their area): pass.
* Clock report at SS: the top's 3,655 registers 749.2 to 826.0 ps, the
  tiles' registers 813.7 to 839.3 ps (the tile's 300.4 ps insertion delay
  added); at FF 452.4 to 496.0 ps and 447.7 to 452.2 ps. pclk 163.8 to
  209.9 ps at SS. All items pass.
* Flat timing with all sixteen tiles: pass (above).
* Scan shift through all 36 chains (60,044 flops, 2,016 shift cycles),
  the four-state reset simulation (three seeds) and the bench's 16 runs on
  the top's and tiles' netlists, with the RTL's FIGURE lines: pass.
* ``make views``: both levels' views written and read back, check_views
  PASS.
* ``make ir-check``: 1.024% (VDD) and 0.597% (VSS) at the top's cells
  against 1.6%, 0.551% and 0.531% at the tiles' straps, which with the
  tile's 0.261% is about 0.81% at a tile's cells.

What ``make signoff`` takes now
-------------------------------

From these stage times, a clean-checkout ``make -k signoff`` takes about the
tile's 80 minutes, the top's 4.9 hours and then the top's ``signoff``
beside the own checks, about an hour (the top's ``signoff`` took 54.5
minutes): about 7.2 hours against the 4.5 hours
it may take. Not run as a whole. The top's five routes after detailed
routing are 3 hours of it. What would bring it inside: one stage on the
routed top that makes every change that needs wires (slew, clock
repeaters and leaves, hold buffers in both modes) and routes once, followed
by Vt swaps alone, which need no route (the balance stage and the final
stage's margin swaps). That is a change of the layout and needs a closure
run of its own; it was not tried.

Not checked
-----------

* The stages from the clock tree to the hold stage ran once each; they were
  not repeated to show that they give the same database again. The final
  stage was run a second time on the same hold database in a scratch
  folder: its DEF (but for comment lines), netlist and margin report were
  identical.
* ``make signoff`` was not run as a whole, nor from a clean checkout.
* The final stage's stamp does not cover the SPEF it reads
  (``5_5_hold_3.spef``); it is written by the hold stage, whose database
  the final stage depends on.
* The final stage's margin swaps repeat the balance stage's setup-swap loop
  (``duplicates`` pairs ``final.tcl`` with ``balance.tcl``). Moving both to
  one shared file changes the balance stage's stamp and so reruns the
  balance and hold stages; it waits for the next change of the layout.
* Flat timing reads ``dfe_en`` into tile 0 at +3.9 ps where the top alone
  reads +68.3 ps. The 60 ps that the top keeps into the tiles is an
  allowance measured on three paths, not a bound.
