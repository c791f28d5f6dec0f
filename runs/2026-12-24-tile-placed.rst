Tile placed at 903.5 ps
=======================

Made by ``make tile-place`` at commit b1baac1 (depth 4, tile 37.584 x
259.20 um). Ideal clocks, scan flops swapped in, clock gates instantiated,
5% derates, 27 ps setup uncertainty, SS corner.

.. image:: mlse_tile_placed.png
   :width: 120px

The colours are the slice columns, west to east: states 0 and 1, the shared
column (window, symbol delay line, reference and output registers), states 2
and 3, and the DFE.

========================  ================================
Figure                    Value
========================  ================================
Worst setup slack         +0.6 ps
Total negative slack      0.0 ps
Cells (no taps)           41,117
Scan flops                3,520, no plain flop left
SLVT share                25.2% (10,356 cells)
Cell area                 5,468 um2, 56.4% of the core
========================  ================================

The previous placement, before the DFE midpoints were registered, reached
-8.3 ps (TNS -36.4 ps). Its worst path ran from the reference register
through the midpoint adder, the 10-bit comparison and the slicer sum into a
DFE speculation register::

   ref_q[72]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     58.5
   place4747/Y (BUFx4_ASAP7_75t_L)  fanout 16       145.1
   ...  23 cells, 9 of them buffers
   u_dfe.g_symbol[2].spec_q[2]$_DFF_P_/D           848.4   required 840.1

The sums of adjacent levels now load beside the reference register, from the
same port register and on the same ``ref_load``, so they always equal the
sums of the current levels and the function is unchanged. The worst path is
now the window register through a slicer's comparison into ``spec_q``
(842.6 ps arrival against 843.2 ps required).

``flow/mlse_tile/check_placed.tcl`` passed every item on this database:
outline, grid, placement, utilization, pin sides and layers, routing
layers, scan flops, and the five columns with all their registers inside.

Not run on this database: clock tree, hold, routing, DRC, IR drop.
