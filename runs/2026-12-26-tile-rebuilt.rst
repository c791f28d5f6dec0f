Tile rebuilt from an empty folder
=================================

The clean-clone top (:doc:`2026-12-25-clean-top`) was built on the routed
tile of fc9d55b, which had not itself been rebuilt by ``make``. This run
rebuilt the tile from an empty folder with ``make tile-views``, first in a
fresh clone of 9f7443c and then in the working checkout, and compared each
stage's database with the tile of fc9d55b by their DEF files.

A placement pass that does not repeat
-------------------------------------

Synthesis, floorplan, power grid, scan and column regions came out the same
as before, byte for byte. The placed tile did not: every cell stood where it
stood in the tile of fc9d55b, but two of them in the other orientation.

.. code-block:: text

   - _40137_ XOR2x2_ASAP7_75t_SL + PLACED ( 36666 119880 ) FN ;     (fc9d55b: N)
   - u_dfe.g_symbol\[6\].spec_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 36126 74790 ) FS ;   (fc9d55b: S)

``flow/mlse_tile/place.tcl`` was then run three more times on the same
database, in other folders and on a loaded machine. The logs match up to
the mirroring pass, and its result differs:

=====================  ===================  ====================
Run                    Mirrored instances   HPWL after mirroring
=====================  ===================  ====================
fc9d55b (recorded)     14,221               246,939.5 um
clean clone            14,221               246,938.9 um
second folder          14,221               246,938.9 um
third folder           14,220               246,939.1 um
=====================  ===================  ====================

``optimize_mirroring`` therefore does not repeat from run to run, and a
difference of one cell's orientation grows into a different clock tree (the
clone's tree differed from fc9d55b's on 506 lines of DEF) and a different
route. The pass gained 0.9% of HPWL. 681bb60 drops it from both levels'
placement and clock-tree stages. Without it, two runs of the placement stage
in different folders, and two runs of the clock-tree stage, gave identical
DEF files.

The tile of fc9d55b can therefore not be rebuilt, and the top of 6ef179c
and the clean-clone top, both placed on its views, cannot either.

Router threads
--------------

9f7443c gives the tile's three detailed routes ``TILE_ROUTE_THREADS`` (14)
from the make file, as 2fffe78 did for the top. The make file runs the
tile's stages one after another and nothing else wants the cores then.

============================  =====================  =====================
Stage                         fc9d55b                681bb60
                              (8, 6, 8 threads)      (14 threads)
============================  =====================  =====================
Placement                     2.6 min                2.0 min
Clock tree                    2.5 min                1.9 min
Route (global, detail)        50.6 min               25.0 min
Post-route repair, reroute    61.4 min               21.8 min
Vt swaps and slew splits      1.3 + 29.3 min         1.1 + 14.0 min
Final files and views         about 2 min            1.7 min
Tile, ``make tile-views``     about 2.5 hours        68.5 min
============================  =====================  =====================

Peak memory was 22.4 GB (route). The router gives the same wires on any
thread count (hold round 1 of the top on 12 and 14 threads); the tile's
routes were not repeated on the old counts, since its placement had changed.

A tree that needed its leaves cut
---------------------------------

The tile of 681bb60 reached SS setup +27.6 ps and hold +7.8 / +3.5 ps (SS /
FF) in its own final report, better than fc9d55b's +13.7, +3.6 and +2.1 ps.
``signoff`` failed its clocks item:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.045798 ns (at most 0.045175), win_data_q[87]$_DFF_P_/CLK at 0.3397, mean 0.2939; 4 of 3520 port registers over
   fail slew/func/TT: 100.11 ps (at most 60), midpoint_q[45]$_DFFE_PP_/CLK; 16 of 3520 pins over
   fail port_skew/func/TT/core_clk: 0.045576 ns (at most 0.045175), win_data_q[87]$_DFF_P_/CLK at 0.2655, mean 0.2199; 4 of 3520 port registers over
   fail port_skew/func/FF/core_clk: 0.045342 ns (at most 0.045175), win_data_q[87]$_DFF_P_/CLK at 0.2261, mean 0.1808; 1 of 3520 port registers over

Every other item passed. The clock paths of the two pins show the cause:

.. code-block:: text

   midpoint_q[45]  clkbuf_leaf_28 BUFx8 at 18.0 99.6 um drives 16 sinks from y 18.6 to 182.0 um
                   clkbuf_2_0__f  BUFx12f at 9.0 186.3 um drives 6 loads from y 26.5 to 186.3 um
   win_data_q[87]  clkbuf_leaf_30 BUFx8 at 15.8 57.8 um, input edge 163.7 ps at SS
                   clkbuf_2_1__f  BUFx12f at 9.2 186.6 um drives 7 loads from y 57.8 to 186.6 um

The builder does not hold to its 20 um diameter, and it leaves the wires
from its second-level buffers to the leaves unbuffered. Its leaves reached
75 um on the tile of fc9d55b as well, and its second-level buffers stood
at the north end of their loads there too, but the 163 um leaf is new. 01508c6 adds a step after the builder in
``flow/mlse_tile/cts.tcl``. A buffer above the leaves that stands more
than 30 um from the middle of its loads moves there (three buffers). A leaf
taller than 60 um is cut into groups of at most 40 um, each driven by a
copy of its buffer on the same input net (six leaves). Measured at the
clock-tree stage on placement parasitics at SS:

=============================================  ========  ========  ========
Clock-tree stage, SS                           fc9d55b   681bb60   01508c6
=============================================  ========  ========  ========
Worst clock-pin slew (ps)                      52.5      101.9     40.6
Clock pins over 60 ps                          0         16        0
Port registers, latest after their mean (ps)   34.2      68.9      17.7
Setup worst slack (ps)                         +3.3      -7.5      +0.2
=============================================  ========  ========  ========

The port registers here are those within two buffers of a port (227), not
``signoff``'s 3520; the figure only compares trees.

Routing the new tree
--------------------

Three more changes were needed before the tile of the new tree reached its
final files.

* The route stage's gate stopped the run: repair at global route left setup
  at +1.0 ps, and the global route after the hold buffers and legalization
  read -19.6 ps on ``test_mode``'s 20-load net into the ``valid_q``
  registers, which the new tree clocks about 6 ps ahead of their neighbours.
  A second repair pass after the hold buffers (tried, not kept) read +1.0 ps
  and then -29.5 ps after legalization: the estimate of that net moves by
  tens of ps between two global routes of the same placement. b7ae92c lets
  detailed routing start from 25 ps short of setup instead of 15 ps; the
  post-route stage repairs on extracted wires.
* After the post-route stage the eco stage's Vt swaps left one miss,
  ``test_mode`` into ``valid_q[17]`` at -6.5 ps (SS), with every cell on
  the path already SLVT. 1c3b25d lets the register at the end of a failing
  path go to SLVT as well, for its shorter setup time (+2.5 ps in the
  analysis session, hold unchanged at +4.1 ps).
* The eco stage's route of the split net alone then stopped with DRT-1231
  (no access point on the SE pin of a trellis register 150 um from the new
  buffer), as the post-route stage once did. d5cf3b8 removes every signal
  wire after a split and routes the whole tile again from its global route.

.. code-block:: text

   eco, before: setup -14.7 ps, hold 4.1 ps, setup TNS -42.9 ps, both corners
   round 0: 31 endpoints within 25 ps, 89 cells to SLVT, setup 2.5 ps, hold 4.1 ps
   slew: 1 nets split (net3597, test_mode's net, 17 loads)

Tile of d5cf3b8
---------------

``make tile-views`` carried the tile from the clock tree through the eco
stage again. The split of ``test_mode``'s net, with its 17 far loads behind
a BUFx6f at their centre, shortened the paths into the ``valid_q``
registers, and the final files read +19.6 ps of setup at SS. ``signoff``
(``--record``, row in ``runs/signoff.csv``) ends ``SIGNOFF PASS mlse_tile:
27 passed``.

=======================================  ================  ================
Tile, ``signoff``                        fc9d55b           d5cf3b8
                                         (not rebuilt)     (``make``)
=======================================  ================  ================
Setup SS / TT / FF (ps)                  +12.1 / +92.3     +19.8 / +109.6
                                         / +126.7          / +144.6
Hold SS / TT / FF, both modes (ps)       +2.4 / +4.8       +14.3 / +8.4
                                         / +2.1            / +3.5
Port-register skew SS / TT / FF (ps)     35.0 at SS        35.8 / 28.9
                                                           / 25.0
Clock-pin slew at TT (ps)                51.4              36.5
Static drop VDD / VSS                    0.330% worst      0.261% / 0.208%
Slew, capacitance                        pass              pass (worst
                                                           289.8 ps at SS)
DRC, LVS, routing                        pass              pass
Cells, utilization                       42,227, 57.9%     42,117, 57.8%
SLVT share of cells                      25.6%             25.2%
Power (workload, TT)                     18.65 mW          18.55 mW
Verdict                                  PASS              PASS
=======================================  ================  ================

The project's own checks on the tile's final files pass: check_final
(outline, grid, 57.8% utilization, SLVT 25.2% of 42,117 cells, every
register in its slice column), the clock report (registers 287.7 to
357.2 ps at SS) and scan shift through the tile's two chains (2,016 shift
cycles).

The stages of this tile took 2.0 minutes (placement, at 681bb60), 3.1
(clock tree), 31.9 (route, while CI shared the machine), 24.9 (post-route),
22.0 (eco stage with its full route, against 14.0 for the route of the
split nets alone) and 1.7 (final files and views): about 85 minutes from an
empty folder, or about 80 on an idle machine.

What ``make signoff`` takes now
-------------------------------

The tile, about 80 minutes; the top, 4.6 hours on the clean-clone record; the
top's ``signoff`` beside the own checks, about 55 minutes: about 6.9 hours,
against the 4.5 hours that such a run may take. The top's six routes are
most of it.

The clean-clone top's last checks
---------------------------------

The checks that had not finished on the clean-clone top (scripts of
2fffe78, on the tile of fc9d55b) were run to the end in its clone: the
bench's 16 netlist runs passed with the RTL's FIGURE lines (ten handovers
each way in 48,000 cycles), ``make ir-check`` passed with 1.021% (VDD) and
0.664% (VSS) against 1.6%, and ``make views`` built and read back both
levels' views (``check_views: PASS``). Since that top stands on a tile that
``make`` no longer builds, its figures are not recorded in
``runs/signoff.csv``.

Not checked
-----------

* The top has not been built on the tile of d5cf3b8. ``make top-final``
  started after the tile's views and had not finished when this record was
  written: placement took 4.9 minutes, the clock tree 4.0 and the global
  route stage 28.3, which ended with no overflow, setup -4.2 ps
  (``u_mode_ctrl.auto_dfe``) and hold +9.2 ps, and detailed routing was
  running. The top of 6ef179c and the clean-clone top stand on the views of
  the tile of fc9d55b, which ``make`` no longer builds.
* The stages after the clock tree (routes, post-route repair, eco) were run
  once at d5cf3b8, not twice, so their repeatability rests on the top's
  hold round (identical on 12 and 14 threads) and on the stages before them.
* The tile's routes were not run again on their old thread counts.
* The hand-off views of the new tile were written by ``make tile-views``
  (SS, TT and FF Liberty, LEF), but ``make views`` and its read-back need the
  top as well and were not run.
* CI (``.ci/run``) passed on a clean clone of b7ae92c in 27.7 minutes on a
  loaded machine. The commits after it change only the tile's eco stage and
  documents, which CI does not run.
