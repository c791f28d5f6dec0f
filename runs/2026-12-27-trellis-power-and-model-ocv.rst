Power and drop at steady trellis operation, and timing models with the block's OCV
==================================================================================

Two checks of the released layout were weaker than the targets. Power and
static drop were judged on the handover workload, in which the trellis is
gated off for about half of the run, and the hand-off timing models carried
no OCV on their check arcs. This record covers the tile. The top was not
rebuilt on the tile's new views in this run (`Top`_).

The release's build was not on this machine. The tile of b5c595d, whose
tile scripts give the layout of d5cf3b8 that the release repeated byte for
byte, was built again in a clone of that commit. The scripts that decide
the tile's layout are the same at 2d0b6e4.

Activity of power and drop
--------------------------

The trellis is the detector after every core reset, under ``MODE`` 1, and
on any channel whose count stays above ``THRESH_LO``, so it can run
indefinitely with a valid window in every cycle. The bench has a
``+test=trellis`` run for it (trellis forced, LMS on, a noisy channel,
6,000 valid cycles, ``STATUS`` checked at both ends and the output never
showing the DFE), and ``[power]`` of both levels' sign-off configurations
reads its steady stretch (469 to 5,889 ns). The workload run marks a
settled stretch of the DFE alone in its third segment (5,909 to 7,032 ns),
which ``signoff/NAME.dfe.toml`` reads. ``signoff/NAME.handover.toml`` reads
the whole workload, as sign-off did before. All three share the level's
settings in ``signoff/NAME.common.toml``. ``signoff --only lock,design,bench``
on the top passes 13 of 13 bench items with the workload's figures as
before (96 symbols a cycle, 10 handovers each way in 48,000 cycles).

Drop of the release's tile
--------------------------

By proportion (0.261% at 18.55 mW, scaled to 29.08 mW) the release's tile
would have dropped about 0.41% on VDD at steady trellis operation, against
its 0.4%. Measured, it does not. ``signoff run ... --only power,ir`` at the
trellis activity, on the tile of b5c595d after detailed routing
(``5_2_route.odb`` with its supply pins connected, before the post-route
repair), gives:

.. code-block:: text

   PASS  power        29.63 mW on the run test=trellis, mode func, corner TT
   PASS  ir           drop/VDD: 0.24829 % (at most 0.4), 1.74 mV at clkbuf_leaf_19_u_gate_mlse[9].gated_clk (17.226, 76.95)
                      drop/VSS: 0.202 % (at most 0.4), 1.41 mV at clkbuf_2_3__f_core_clk_regs (17.55, 197.1)

The worst node is a clock buffer near the tile's middle column, whose
current is the clock tree's in either detector mode, so the drop does not
grow with the tile's total. On the final tile:

The same run on the final tile of b5c595d's scripts, whose routed picture
is byte for byte the release's (``runs/mlse_tile_routed.png``), with the
flow's own final report at SS +19.6 ps of setup and +14.3 ps of hold as in
the release:

.. code-block:: text

   PASS  power        29.72 mW on the run test=trellis, mode func, corner TT
   PASS  ir           drop/VDD: 0.22371 % (at most 0.4), 1.57 mV at clkbuf_1_0__f_u_gate_mlse[8].gated_clk (17.442, 115.29)
                      drop/VSS: 0.21971 % (at most 0.4), 1.54 mV at clkbuf_2_2__f_core_clk_regs (17.496, 197.1)

==========================  ========  ==============  ==============
Tile of the release         Power     Drop, VDD       Drop, VSS
==========================  ========  ==============  ==============
Handover workload, final    18.55 mW  0.261%          0.208%
Steady trellis, routed      29.63 mW  0.248%          0.202%
Steady trellis, final       29.72 mW  0.224%          0.220%
==========================  ========  ==============  ==============

The handover figures are the release's own ``signoff`` run. The release's
grid therefore needs no mend.

A first attempt had been made before these runs, on the estimate: M5 straps
of each rail every 4.032 um (was 5.376 um) with a VSS strap at both edges
(78ff4df, with 7231e22 and babe993 for its route stages). It dropped 0.190%
(VDD) and 0.166% (VSS) at 30.47 mW, but missed setup at SS by 77.5 ps after
routing (1,729 endpoints, 63.8 ns in all), nearly all from ``scan_en`` into
the SE pins. Its straps took 4% of M5 and 3.6% of M3, and the post-route
stage rerouted the scan enable's trunk (``net133``) 69 um on M3 and 15 um
on M2, with 15 um on M5. That wire and its buffer read 161.5 ps at SS. The
grid and both route changes were reverted (b0e73bc), since the release's
grid meets the drop.

Timing models
-------------

``write_timing_model`` times the level without its derates (a trial with
``set_timing_derate`` in the session gave the same arcs to the last digit), and OpenSTA
derates a model's check arcs only with ``-cell_check``. Each setup and hold
constraint now gets the difference that the block's 5% derates make to its
port's margin, per data edge (``flow/common/model_ocv.tcl``), in the tile's
views that the top reads and in both levels' hand-off models. The hand-off
models' clock tree paths are written from the insertion delays with the
derates, because the chip's derate does not reach them. The largest shares
(``model_ocv`` lines of the views' logs), on the hand-off models of the
release's layout (the final tile of b5c595d's scripts, written with the
script of 2d0b6e4) and, for TT, on the views of the first attempt's routed
tile:

======  ===============  ===============
Corner  Setup (ps)       Hold (ps)
======  ===============  ===============
SS      24.36            23.68
TT      24.82 (attempt)  20.30 (attempt)
FF      17.96            15.03
======  ===============  ===============

``check_views`` now times the netlist with the block's derates and the
model with the derates a chip would set. On models written by b5c595d's
script, on the same tile, it fails:

.. code-block:: text

   FAIL setup_ss             236 arcs, model - netlist at most -26.24 ps (core_clk win_valid)
   FAIL hold_ss              236 arcs, model - netlist at most -26.48 ps (core_clk win_valid)
   FAIL insertion_ss         4 arcs, model - netlist at most -16.43 ps (core_clk fall_max)
   FAIL setup_ff             236 arcs, model - netlist at most -22.16 ps (core_clk scan_en)
   FAIL hold_ff              236 arcs, model - netlist at most -15.94 ps (core_clk win_valid)
   FAIL insertion_ff         4 arcs, model - netlist at most -10.98 ps (core_clk fall_max)

The first version of the new script derated the check arcs only and still
missed the insertion delay by 16.43 ps (SS) and 10.98 ps (FF), on the first
attempt's tile, which led to the clock tree paths' rewrite (2d0b6e4). With
it, on the release's layout (``make views-tile`` with ``HANDOFF_TILE_FINAL``
at the final tile of b5c595d's scripts, then
``flow/common/check_views.sh --levels mlse_tile``):

.. code-block:: text

   PASS setup_ss             236 arcs, model - netlist at most +0.00 ps (core_clk sel_dfe)
   PASS hold_ss              236 arcs, model - netlist at most -0.00 ps (core_clk ref_level[9])
   PASS late_ss              15 arcs, model - netlist at most -1.32 ps (core_clk out_dec[11])
   PASS insertion_ss         4 arcs, model - netlist at most +0.00 ps (core_clk fall_max)
   PASS setup_ff             236 arcs, model - netlist at most +0.00 ps (core_clk win_data[42])
   PASS hold_ff              236 arcs, model - netlist at most -0.00 ps (core_clk ref_level[61])
   PASS late_ff              15 arcs, model - netlist at most -1.01 ps (core_clk out_dec[0])
   PASS insertion_ff         4 arcs, model - netlist at most +0.00 ps (core_clk fall_max)
   check_views: PASS

The first attempt's tile gave the same verdict. The check and insertion
arcs agree to the printed digit because the share is measured with the
same timer on the same netlist. The read-back still catches a model whose
share is missing or misplaced, as above, and a clock-to-output that a
chip's derate would take wrongly. The top's models were not written with
the new script.

Top
---

The top was not rebuilt. Its flow ran to detailed routing on the first
attempt's tile and was stopped there when that tile missed setup. The top's
figures in the README remain those of the release (0063716), on the
handover activity and the tile's views without OCV. At 2d0b6e4 the top's
flow reads the tile's views with OCV and keeps 45 ps (was 60 ps) of setup on
paths into a tile; neither has been run. With the first attempt's tile
drawn at 29.07 mW each and the top's own cells at none, the stand-in
(``flow/mlse_top/ir_check.tcl``, on that run's placed top) read 0.507%
(VDD) and 0.656% (VSS) at the tiles' straps. The top's own cells were not
included, so this is no figure of the top's drop.

Not checked
-----------

- The top's power and drop at steady trellis operation, with the tool and
  with the stand-in.
- The top's timing on the tile's views with OCV, flat timing, and the top's
  hand-off models with OCV.
- The tile's whole ``signoff`` run at the new activity (only power and
  drop ran), and its power and drop in the handover and DFE modes with the
  new configurations (``make power-modes`` was not run). The DFE mode's
  drop is not measured.
- The bench's new runs on the final netlists, and the mutants and coverage
  with them.
