Power of the rebuilt levels
===========================

Power of the tile of d5cf3b8 (signed off) and of the top of 740722e built
on it, at TT (0.7 V) and 903.5 ps. The levels' figures come from their
``signoff`` runs, which read the activity of the bench's workload (twenty
handovers in 48,838 cycles). The tile's power by detector mode comes from
``tests/power/run.sh`` on the tile's routed netlist and SPEF, as in
:doc:`2026-12-25-tile-power-by-mode`, which describes the bench and its
fail-once demonstration.

By level and group
------------------

Groups are sta's: the clock group holds the clock-tree cells, the sequential
group the flops, the combinational group everything else. In the top, the
sixteen tiles are macros, each at the tile's own figure.

================================  ======  ==========  =============  =======  =======  =======
Level (mW)                        Clock   Sequential  Combinational  Leakage  Tiles    Total
================================  ======  ==========  =============  =======  =======  =======
Tile, d5cf3b8                     2.194   5.189       11.165         0.110    -        18.547
Top of 740722e, own cells         12.450  8.309       16.014         0.089    -        36.773
Top of 740722e, with 16 tiles     12.450  8.309       16.014         0.089    296.753  333.525
================================  ======  ==========  =============  =======  =======  =======

Leakage is also part of each group's figure. The top's clock group is a
third of its own power: its tree spans the 718 um die to 3,655 registers
and sixteen tile pins.

Tile by detector mode
---------------------

``tests/power/run.sh`` on the final tile of d5cf3b8 (42,117 cells), 4,000
traced cycles per case, with every case deciding 4,000 windows with no
symbol error:

.. code-block:: text

   power: case          clock  sequential  combinational  internal  switching  leakage    total (mW)
   power: mlse_design   3.131       8.027         17.917    14.980     13.983   0.1120   29.075
   power: mlse_open     3.519       8.670         18.008    15.822     14.264   0.1115   30.197
   power: dfe_design    1.058       1.562          2.855     2.784      2.514   0.1784    5.476
   power: dfe_open      3.519       8.670         18.010    15.823     14.265   0.1115   30.200
   power: mlse mode, gates as designed save 1.122 mW, 3.7% of 30.197 mW with the gates open
   power: dfe mode, gates as designed save 24.723 mW, 81.9% of 30.200 mW with the gates open
   power: PASS

==============  ==========  =================  ================  ================
Mode            Gates open  Gates as designed  Saving            fc9d55b, saving
==============  ==========  =================  ================  ================
MLSE selected   30.197 mW   29.075 mW          1.122 mW, 3.7%    1.153 mW, 3.8%
DFE selected    30.200 mW   5.476 mW           24.723 mW, 81.9%  24.797 mW, 81.7%
==============  ==========  =================  ================  ================

The SLVT share is 10,606 of 42,117 cells, 25.2%, in the tile and 10.5% of
29,639 cells in the top (check_final), both against 35%.

In steady trellis operation sixteen tiles draw about 465 mW on this bench,
against the 296.8 mW that the workload's figure gives them, and about
88 mW with the DFE selected. The bench drives a valid window every cycle
through a trained channel, so these are upper figures for the tile.

Not checked
-----------

* The top by mode. Its own cells were measured only on the workload.
* Glitches: the simulations carry no delays. Only TT NLDM was read.
