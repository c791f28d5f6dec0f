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

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` at d14a1b2, on this machine's
15 cores. The tile's layout is the release's: the tile's layout scripts are
those of b5c595d (the same at d14a1b2), and its final database is the one
built from them in the previous run, whose routed picture is
``runs/mlse_tile_routed.png`` byte for byte. Only the tile's make file
differed, in the list of the views stage's inputs; synthesis and layout
did not rerun. The tile's views were written again at d14a1b2 (largest OCV
share at SS 24.36 ps of setup and 23.68 ps of hold, as before), and the top
was built from an empty ``build/mlse_top`` on them.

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
