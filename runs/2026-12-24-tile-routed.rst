Tile routed: first whole sign-off run
=====================================

The tile was carried from the placed database through the clock tree,
global and detailed routing, fill and GDS by ``flow/mlse_tile/cts.tcl``,
``route.tcl`` and ``final.tcl``, and ``signoff run signoff/mlse_tile.toml``
then ran every check on it (16 minutes on 8 cores). The scripts of this run
were the first versions of those stages, on the working tree of commit
c48f319; the versions committed with this record add a post-route repair
stage (``post_route.tcl``) that has not been through a whole run yet. The
figures below are the tool's, from ``build/signoff/tile_full/report.json``.

Verdict: ``SIGNOFF FAIL mlse_tile (not signed off): 22 passed; failed:
mutants, ir, slack, electrical, record``. DRC, LVS, routing (0 router
violations), equivalence, RTL match, gate-level simulation from random
starts, crossings, structure, clocks, SDC, parasitics and corners passed.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Setup slack, func          SS -102.9 ps (159 endpoints, 2,183 ps in all),
                           TT +74.2 ps, FF +119.7 ps
Hold slack, func           SS +8.6 ps, TT +7.2 ps, FF +0.7 ps
Shift mode                 setup +8.99 ns at SS, hold as func
Clock                      latency 295 ps, skew 70 ps, slew 41.9 ps
Port skew                  38 ps
Cells                      42,193 placed, 40,945 synthesized
Utilization                57.7% (5,531 um2 of cells)
Wire                       288,632 um, 423,373 vias, nothing above M5
DRC                        0 judged markers (8,674 stock markers in 9 rules)
Power, workload            18.7 mW (clock 2.5 mW, leakage 0.10 mW at TT)
Static IR drop             VSS 0.58%, VDD 0.53% against 0.4%
=========================  ==============================================

The worst setup path at SS runs from the window register through a DFE
slicer into ``u_dfe.g_symbol[8].spec_q[5]``, the same kind of path that
limited the placed tile. After the clock tree and routing it is 103 ps
short: the placed estimate had no clock skew and optimistic wires. The
slicer compares a doubled 7-bit sample with 12 registered midpoints for
every symbol, and the window register bit fans out to four speculative
cases. The fix that follows is post-route repair on the routed database and,
if that is not enough, a duplicate of the window register for the DFE.

The IR drop is highest under clock buffers in the middle of the tile, far
from the three M5 straps of each rail's pitch. The straps are 0.216 um wide
at a 10.8 um pitch; they need to be wider or closer.

The tile-level mutant draw caught 11 of 20 control mutants. The survivors
are the tile's reset, enable and ``ref_load`` logic: the bench drives the
tile through the top from a zeroed start, so a lost reset of a valid
register or a stuck enable never shows. The bench needs randomised starting
state and checks right after each reset.

Open items are listed in ``signoff/pending``. Not run yet: the top level's
clock tree, routing and whole run, and ``make signoff``.
