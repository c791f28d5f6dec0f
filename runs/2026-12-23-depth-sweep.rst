First synthesis and the look-ahead depth
========================================

The tile was synthesized at every accepted depth with the committed flow
settings (``flow/mlse_tile/config.mk``: ABC's area script, an empty adder map,
LVT first with RVT and SLVT, ``DFFHQx4`` barred), at the slow corner, and the
scan swap was applied to each netlist. The counts come from Yosys's
``synth_stat.txt`` and the swap's own log.

=====  ======  ===========  ============  =====  =======================
Depth  Cells   Area (um2)   Scan flops    SLVT   Area after swap (um2)
=====  ======  ===========  ============  =====  =======================
4      40,978  5,113        3,414         32.6%  5,362
5      44,562  5,528        3,708         33.1%  5,799
6      47,978  5,920        4,009         33.9%  6,212
7      50,107  6,250        4,317         35.6%  6,565
8      53,817  6,706        4,632         30.0%  7,044
=====  ======  ===========  ============  =====  =======================

Depth 4 comes nearest the planned 28,000 cells, so ``LOOKAHEAD`` is 4 and the
latency is 21 cycles against a bound of 23. The tile is still 46% over the
plan's cell count. The branch metrics dominate: each of the 14 steps computes
16 saturated absolute differences for the next symbol, about 65 cells each,
which the plan's estimate did not carry. The count stays under the locked
56,000 cells.

The first cut of the outline (32.40 x 224.64 um) could not hold even depth 4.
At depth 6 the slice columns were 80 to 88% full; global placement diverged
(``GPL-0305``) with the routability mode on and legalization failed
(``DPL-0016``) with it off. The tile was sized again from these figures
(``flow/common/outline.tcl``): 37.584 x 259.20 um for about 58% once the
clock tree and repair are in, which gives a die of 717.98 x 288.36 um
(2.49:1). A scratch run at depth 4 in 39.744 x 272.16 um placed at 50.2% with
a worst setup slack of -3.5 ps at SS.

Other settings compared at depth 6 on an earlier revision of the RTL, before
placement: the stock adder map was 402 ps short; ``-noabc`` gave 45,800 to
50,100 cells; ABC's area script gave 44,600 cells with 223 ps of slack; without
SLVT the slack fell to 117 ps.
