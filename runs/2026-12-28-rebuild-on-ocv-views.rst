Both levels on the timing models with OCV, power and drop by detector mode
=========================================================================

This run carries the changes of the run record Power and drop at steady
trellis operation, and timing models with the block's OCV, into both
levels: the tile's views that the top reads carry the block's 5% OCV on
their check arcs, the top keeps 45 ps (was 60 ps) of setup on paths into a
tile, and both levels' sign-off runs read power and drop at steady trellis
operation.

Build
-----

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` at b6b45fc, from an empty
``build/``, on this machine's 15 cores. b6b45fc has the flow and
constraints of d14a1b2; the commits between them change ``make
power-modes`` and documents. The tile's layout scripts are those of b5c595d,
so its layout is the release's: its sign-off run below gives the release's
figures item for item, and ``runs/signoff.csv`` was written again with no
change. The tile's views are written with the block's OCV (largest share at
SS 24.36 ps of setup and 23.68 ps of hold, at FF 17.96 and 15.03 ps), and
the top is built on them with 45 ps (was 60 ps) of setup kept on paths into
a tile.

An earlier build of the same scripts, at d14a1b2, was stopped by a restart
of the machine in the top's eco stage; up to there it gave the same figures
(at global route, WC setup -14.9 ps at ``u_mode_ctrl.auto_dfe``, WC hold
+10.8 ps, no overflow).

Stage times of this build, in minutes (tile beside the top from the top's
synthesis on):

==============================  ======  ======
Stage                           Tile    Top
==============================  ======  ======
Synthesis                       1.2     0.8
Placement                       2.1     7.6
Clock tree                      1.9     7.7
Global route (with repair)      -       38.2
Detailed route                  35.7    66.5
Post-route repair and route     33.0    -
ECO and its route               32.1    56.4
Clock balance                   -       2.0
==============================  ======  ======

Tile
----

The tile's ``signoff`` run ends ``SIGNOFF PASS mlse_tile: 27 passed`` and
wrote its figures to ``runs/signoff.csv`` (commit 5044d49 holds them):

.. code-block:: text

   PASS  power        29.72 mW on the run test=trellis, mode func, corner TT
   PASS  ir           drop/VDD: 0.22371 % (at most 0.4), 1.57 mV at clkbuf_1_0__f_u_gate_mlse[8].gated_clk (17.442, 115.29)
                      drop/VSS: 0.21971 % (at most 0.4), 1.54 mV at clkbuf_2_2__f_core_clk_regs (17.496, 197.1)
   PASS  slack        setup/func/SS 0.019756 ns, scan_en to u_gate_mlse[8].u_icg/SE
                      hold/func/SS 0.01432 ns; hold/func/FF 0.003463 ns
   PASS  clocks       port skew 35.8 / 28.9 / 25.0 ps (SS/TT/FF), slew 36.5 ps at TT
   PASS  mutants      30 of 30, 20 of 20 in control logic
   PASS  coverage     lines 100 % (56 of 56), branches 100 % (14 of 14)

Tile by detector mode
---------------------

``signoff run signoff/mlse_tile.handover.toml`` and ``mlse_tile.dfe.toml``
with ``--only power,ir``, on the same final tile, as ``make power-modes``
runs them (here beside the top's flow, two threads each):

==========================  ========  ==============  ==============
Tile, final                 Power     Drop, VDD       Drop, VSS
==========================  ========  ==============  ==============
Steady trellis operation    29.72 mW  0.224%          0.220%
Handover workload           18.56 mW  0.261%          0.208%
DFE alone                   5.50 mW   0.461% (miss)   0.194%
==========================  ========  ==============  ==============

.. code-block:: text

   FAIL  ir           fail drop/VDD: 0.46129 % (at most 0.4), 3.23 mV at clkbuf_0_u_gate_dfe[0].gated_clk (36.99, 80.19)
                      drop/VSS: 0.19371 % (at most 0.4), 1.36 mV at clkbuf_2_2__f_core_clk_regs (17.496, 197.1)

The tile misses its 0.4% on VDD with the DFE alone, at a fifth of the
trellis's power. The worst node is the root buffer of the first DFE clock
gate's tree (``BUFx12f``, 30.8 uW with the DFE alone, 15.0 uW on the
handover workload, none in the trellis, from ``power/instances.tsv``), at
x = 36.99 um. The tile is 37.584 um wide, and its last VDD strap on M5 is
centred at x = 34.956 um, so the east ends of the VDD rails are fed from
one side only, over M1 and M2 rails 0.018 um wide. The same cause gave the
second routed tile 0.452% on VSS at the east edge, which the VSS straps at
both edges mended (``flow/mlse_tile/pdn.tcl``); VDD has no edge strap. The
handover figure at the same node, 1.83 mV, scales with the buffer's
current. The drop is judged on the one activity that ``[power]`` names, so
the sign-off run does not see it.

The mend is a VDD strap near the east edge, which adds a tile supply pin
and needs a new route of the tile and of the top. It was not made in this
run, and the tile misses its share in this mode.

Top
---

The balance stage left one path at -2.1 ps at SS, ``u_ref_table.ref_level[36]``
to ``u_mode_ctrl.auto_dfe``, with every data cell already SLVT. The final
stage's new step for the last setup margin (992ddda, in
``flow/mlse_top/final.tcl``) ran in this build: 8 cells, setup +5.0 ps and
hold +1.8 ps in the stage's own timing, port registers 46.2 ps (SS) and
34.5 ps (FF) from their mean in that stage's figure. The final stage's own
report names the cells (``reports/6_final_margin.rpt``).

The top's ``signoff`` run (``--record``, runs/signoff.csv) ends
``SIGNOFF OPEN mlse_top: 28 passed; open: ir``:

.. code-block:: text

   pass  slack:setup/func/SS: 0.005007 ns, u_ref_table.ref_level[36] to u_mode_ctrl.auto_dfe
   pass  slack:hold/func/FF: 0.001816 ns, u_monitor.symbol_line[151] to u_monitor.symbol_line[205]/SI
   pass  clocks:port_skew/func/FF/core_clk: 0.034075 ns (at most 0.045175)
   pass  power:total: 512.2 mW on the run test=trellis, mode func, corner TT
   fail  ir:drop/VDD: 6.8339 % (at most 1.6), 47.8 mV at g_tile[1].u_tile (71.532, 139.32)
   fail  ir:drop/VSS: 5.6699 % (at most 1.6), 39.7 mV at g_tile[15].u_tile (688.416, 139.32)

The drop item is the ``tool:`` row of ``signoff/pending``: the tool puts
each tile's current at its centre line. The stand-in, ``make ir-check``
with each tile's current along its straps, passes in every mode:

==========================  ==============  ==============
Top, stand-in               Drop, VDD       Drop, VSS
==========================  ==============  ==============
Steady trellis operation    1.059%          0.794%
Handover workload           1.010%          0.609%
DFE alone                   0.966%          0.500%
==========================  ==============  ==============

The top's ``--only power,ir`` runs of the other modes (``signoff/mlse_top.handover.toml``
and ``mlse_top.dfe.toml`` with the tile's run of the same mode) read the
tool item at 1.091% / 0.505% (handover) and 1.087% / 0.503% (DFE), worst at
the top's own clock cells.

Own checks in the same make: scan (36 chains), the reset simulation, flat
timing (``FLAT TIMING PASS``) and the bench's 18 netlist runs pass.
``make views`` stopped at ``flow/handoff.mk:64``
(``build/handoff/mlse_top/mlse_top.gds``, Error 1), so the top's hand-off
models with OCV were not written or read back in this build; the cause was
not read.

Tile, second grid attempt
-------------------------

A VDD strap on the M5 track 1.212 um from each side (79068e8, reverted in
4755c7f), built from an empty folder in a clone beside this build, with
``signoff --only power,ir`` (DFE and trellis) and ``--only slack,clocks``:
DFE alone 5.61 mW, drop 0.175% (VDD) and 0.173% (VSS); steady trellis
29.89 mW, 0.234% and 0.211%; setup +23.8 ps at SS, hold +14.1 ps at SS and
+3.4 ps at FF; port skew 35.3 / 31.8 / 29.6 ps. Not run on it: DRC, LVS,
the handover mode, the whole signoff, and a top on its views.

Not checked
-----------

The top's hand-off models (``make views`` stopped), the tile's grid
attempt at the top, and ``make power-modes`` as one target (its parts ran
by hand with the same commands).
