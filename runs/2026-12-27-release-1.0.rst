Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 0063716. A clean clone of it, with an empty
``build/`` and an empty ``HOME``, ran::

   env -i PATH=/opt/eda/bin:/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
     HOME=/tmp/relhome FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 \
     make -j2 -k signoff

and then ``signoff run --release --record`` at each level on its results
(the tile's beside the top's flow, on 4 threads; the top's after the top's
``signoff`` run, on 12). The clone sat beside the specification's lock, so
``lock`` was compared in the release runs; in ``make signoff``'s own tile
run it was not (N/A, no lock beside the clone, as in CI).

Changes before the run
----------------------

- c387a66: the hold stage's first round takes pins other than tile inputs
  over 290 ps (300 before), and gives a repeater to any net with such a pin
  over 295 ps (305 before) whatever its setup. On the top of
  3bd07fb/82ff089 the second round routed (38.6 minutes) for three
  pass-through pins at 306.3 to 313.7 ps. Read on the balance stage's
  database, ``u_passthrough.data_out[375]/D`` had been 295.5 ps before round
  1's route moved it, and ``hop_7_384/A`` and ``data_out[384]/D`` 304.1 and
  304.8 ps with 58.9 ps of setup, which read 153.8 ps once round 1's
  repeater was on the next hop's wire (321.9 ps). On the final files of that
  top ``hop_7_382/A`` read 299.8 ps on the flow's extraction and 299.7 ps on
  ``signoff``'s.
- 2f04c06: the hold stage reads its endpoints' slacks one mode at a time for
  all of them, where it switched mode (a ``read_sdc`` and a full timing
  update, about 15 s) for each endpoint and step. On the balanced top of
  3bd07fb/82ff089 (2 threads) round 1 spent 22.5 of its 24 minutes before
  its route in that loop; batched it took 65 s and asked for the same 23
  buffers at the same places, with the same slacks after each step.
- 2f04c06: each of the top's stage stamps that hashes a file of the tile
  waits for it (an order-only prerequisite). The first clean run of
  c387a66 stopped here: with ``-j2`` the forced stamp recipes of the top's
  floorplan, placement, CTS, eco, balance, hold and final stages ran at
  the start, before the tile's flow had written its views; ``sha256sum``
  failed, and with ``-k`` make left out every top stage after synthesis
  while the tile went on. Only the synthesis stamp had had the
  prerequisite. The run was stopped after 51 minutes, in the tile's
  post-route stage, and started again from a new clone of 2f04c06.
- 0063716: the flow's own make runs one job at a time (``-j1``). The
  second clean run, of 2f04c06, stopped after 43 seconds: under ``make -j2``
  the flow's make inherited the job server and ran its rule for
  ``1_2_yosys.v`` and ``1_2_yosys.sdc`` (two targets, one yosys recipe)
  twice at once, and ``mem_dump.py`` read a JSON file that the two had
  written over each other. The third clean run, of 0063716, is the one
  recorded here.

Run and stage times
-------------------

``make -j2 -k signoff`` started at 05:05 UTC and ended at 10:21 UTC: 18,975 s, 5.3 hours, exit status 2 (from ``signoff-top``, below). Stage times in minutes, from each stage's ``time`` line:

=====================================  =======  =================================
Stage                                  Minutes  Beside it
=====================================  =======  =================================
Tile to its routed views               30       alone
Top synthesis, floorplan, grid         0.7      tile post-route
Top placement, CTS                     8.5      tile post-route
Top global route (with hold repair)    32.9     tile post-route and eco route
Top detailed route                     54.9     tile final, tile ``signoff``
Top eco stage (its route included)     60.2     tile ``signoff --release``
Top balance                            1.8
Top hold round 1                       42.1
Top hold rounds 2 and 3                2.3      nothing to do
Top final                              2.5
Top ``signoff``                        62       own checks, views
=====================================  =======  =================================

The top's flow took 3.4 hours from its synthesis (05:36) to its final files
(09:02). Against the run of 3bd07fb/82ff089 (4.0 hours to the final files
on a tile already built): round 1 of the hold stage spent about 2 minutes
before its route where the loop of one mode switch per endpoint and step had
taken about 20, and round 2 found nothing to do (38.6 minutes before), since
round 1 now took 38 nets, ``data_out[375]/D`` at 295.5 ps and the
``hop_7_384``/``data_out[384]`` pins among them. The global and detailed
routes and the eco stage were 4.4, 8.9 and 5.5 minutes longer than in that
run; the tile's ``signoff`` runs (4 threads each) shared the machine with
them, on top of the route's 14 threads. The tile's ``signoff --release``
run is not part of ``make signoff``: it took 4 threads for 31 of the eco
stage's 60 minutes.

The tile
--------

The tile's flow repeated the tile of d5cf3b8: its views after detailed
routing are byte for byte those of the d5cf3b8 build, and every figure of
its ``signoff`` run equals the recorded one (the ``record`` item, 22 of 22
within 0%). Stage times in minutes (the stages up to its detailed route
alone on the machine, the rest beside the top's flow): synthesis 0.8,
placement 2.5, CTS 1.9, detailed route 24.8, views after it 0.7,
post-route repair 24.3, eco 26.2, final 1.1, final views 1.1.

``signoff run signoff/mlse_tile.toml`` (in ``make signoff``, 4 threads,
38 minutes beside the top's flow) ends ``SIGNOFF PASS`` (27 passed):

========  ======  =========  =========  ===========  ===========
Mode      Corner  Setup      Hold       Output       Output hold
                  (ps)       (ps)       setup (ps)   (ps)
========  ======  =========  =========  ===========  ===========
func      SS      +19.8      +14.3      +506.5       +64.6
func      TT      +109.6     +8.4       +546.1       +40.3
func      FF      +144.6     +3.5       +564.8       +26.6
shift     SS      +9,122.0   +14.3      +9,603.0     +64.6
shift     TT      +9,270.1   +8.4       +9,642.6     +40.3
shift     FF      +9,323.8   +3.5       +9,661.4     +26.6
========  ======  =========  =========  ===========  ===========

TNS is 0 at every corner. Port-register skew 35.8 / 28.9 / 25.0 ps
(SS/TT/FF, limit 45.2), clock-pin slew 36.5 ps at TT (limit 60), worst data
slew 298.6 ps at FF (limit 320), static drop 0.261% on VDD and 0.208% on VSS
(limit 0.4%), DRC 0, LVS clean, 42,117 cells, 18.55 mW.

``signoff run signoff/mlse_tile.toml --release`` (4 threads, 31 minutes,
beside the top's eco stage) ends ``SIGNOFF FAIL`` on ``mutants`` alone
(27 passed, the locked limits compared: ``lock`` passes): at a release only
the design's own bench counts, and the tile's own bench is the top's bench,
which reaches the tile through ``dut.g_tile[0].u_tile``. It catches 29 of
the 30 mutants of the whole draw (at least 26) but 11 of the 20 in control
logic (at least 14). The tile's bench (``tests/tile/mlse_tile_tb.sv``), an
extra bench that catches the other nine and gives 20 of 20 in ``make
signoff``'s run, does not count at a release. The survivors are all in the
tile's reset, ``test_mode`` and port-enable logic (``rtl/mlse_tile.sv``
lines 32 to 104): ``rst_n_q`` stuck at 1, the reset term
``~rst_n_q & ~test_mode`` with either side stuck, ``reset`` stuck at 0 as
the condition that clears ``valid_q``, ``ref_load_q`` stuck at 1,
``dfe_en_q`` stuck at 1, and the reset values of ``dfe_en_q`` and
``ref_load_q``. By their places these are cases that the top's runs do not show at
an output, by reasoning from the survivors and not traced: a tile reset
apart from the top's, ``test_mode`` high in a functional run, and a change
of the reference bus without a load. The answer is a
better test, not a change of the design or the draw: either the top's bench
drives those cases through the top (a reset of the core while windows are
in flight, a reference write without a load), or the tile's own bench
becomes ``tests/tile/mlse_tile_tb.sv``. Neither was run here.

The top
-------

The top's final stage, by its own measure: setup +4.6 ps and hold +2.5 ps
over both corners, port registers 32.0 ps (SS) and 39.4 ps (FF) from their
mean after its clock balance (11 buffers swapped), 24 cells to SLVT for the
paths into the tiles. Hold round 1 took 38 nets for slew, its three clock
repeaters and 25 hold endpoints (down to -53.3 ps, ``dec_data[123]``/SI),
as in the run of 3bd07fb/82ff089; round 2 found no hold under 1 ps and no
pin over its threshold.

``signoff run signoff/mlse_top.toml`` (in ``make signoff``, 12 threads,
62 minutes beside the own checks) ends ``SIGNOFF FAIL``: 28 passed, open
``ir``, failed ``levels``.

========  ======  =========  =========  ===========  ===========
Mode      Corner  Setup      Hold       Output       Output hold
                  (ps)       (ps)       setup (ps)   (ps)
========  ======  =========  =========  ===========  ===========
func      SS      +4.6       +11.4      +275.1       +70.7
func      TT      +167.4     +10.2      +328.3       +53.1
func      FF      +219.6     +2.5       +360.1       +33.0
shift     SS      +96.2      +11.4      +4,701.3     +70.7
shift     TT      +318.6     +10.2      +4,791.9     +53.1
shift     FF      +430.6     +2.5       +4,843.4     +33.0
========  ======  =========  =========  ===========  ===========

TNS is 0 at every corner. Port-register skew 28.3 / 32.8 / 37.5 ps
(SS/TT/FF, limit 45.2), clock-pin slew 38.5 ps at TT, latency 775 ps (SS
mean), worst data slew 287.3 ps at SS, DRC 0 (418 windows), LVS clean, 0
router violations, 30,420 cells (9.4% SLVT), 333.5 mW (own cells: clock
12.30, sequential 8.29, combinational 16.17, leakage 0.07; tiles 296.75),
mutants 27 of 30 and 20 of 20, coverage 99.7% of lines and 99.2% of
branches, record 26 of 26 figures within 2% of ``runs/signoff.csv``.

- ``ir``: 4.27% (VDD) and 3.55% (VSS) at the tiles' nodes, the tool's
  ``tool:`` row in ``signoff/pending`` (signoff 1.6d, tried again here).
- ``levels``: "mlse_tile: build/signoff/release_tile/report.json says FAIL".
  The check read the tile's ``--release`` run, which this record's
  procedure had written into ``build/signoff/release_tile`` 2 hours
  before, in place of the tile's ``make signoff`` run in
  ``build/signoff/mlse_tile``, which says PASS. With the tile's release run moved out of ``build/`` (the check found it in ``build/release_tile_moved`` as well), ``signoff run signoff/mlse_top.toml --only levels`` read the make's tile run and passed (1 of 1, 28 s). In a plain
  ``make signoff`` no other tile run is there. The tile's release run
  belongs in a folder of its own outside ``build/signoff`` next time.

Since ``signoff-top`` failed, ``make -k`` left out ``top-ir-check``, which
depends on it; ``make ir-check`` was then run by hand on the same files.

Own checks and views
--------------------

In ``make signoff`` (each ``PASS`` line is in the make's log):

- check_final, tile and top: all passed (top: outline 717.984 x 288.360 um,
  2.490:1, 16 tiles on their grid, channels 6.48 um, SLVT 9.4% of 30,420
  cells).
- The clock report at SS and FF for both levels: all passed (16 of 16
  tiles on ``core_clk``, no sink without an arrival).
- Scan shift: the tile's 2 chains (3,520 flops, 63 s) and the top's 36
  chains (60,044 flops, 1,540 s) on the final netlists: PASS.
- The four-state reset simulation on the final netlists, three seeds: PASS.
- Flat timing of the top with all sixteen tiles: ``FLAT TIMING PASS``,
  setup +4.6 ps and hold +2.5 ps in the top, +3.5 ps of hold inside a tile,
  0 pins over their slew limit.
- ``make views``: both levels' views written from the final databases and
  read back, 60 of 60 items pass. The models read up to 32.6 ps (SS) and
  21.2 ps (FF) above the earliest clock-to-output at ``scan_out[0]``, and
  20.2 / 12.3 ps at ``pslverr`` (the notes of the check, as in the
  integration notes).
- The bench's handover run on the final netlists: PASS, 16 runs (8 tests from random and from all-ones values) on the top's netlist with sixteen copies of the tile's (704,292 cells), with the RTL's FIGURE lines: 96 symbols a cycle, latency 21 in both modes, 10 handovers each way in 48,000 cycles of a 48,838-cycle run (gate bench built in 770 s).
- ``make ir-check`` (run by hand, see above): PASS, 1.004% on VDD (7.03 mV, at the top's cells) and 0.656% on VSS (4.59 mV) against 1.6%, 0.545% and 0.532% at the tiles' straps (316 s).

Release runs
------------

- Tile, ``signoff run signoff/mlse_tile.toml --release``: ``SIGNOFF
  FAIL``, 27 passed, failed ``mutants`` (the tile section).
- Top, ``signoff run signoff/mlse_top.toml --release`` (12 threads, after
  the top's ``signoff`` run, beside the last own checks, 60 minutes):
  ``SIGNOFF FAIL``, 28 passed, failed ``ir`` (at a release an item on the
  pending list fails) and ``levels`` (it read the tile's release run, which
  fails; that is the release's true state for the tile). Every other check
  passed as in ``make signoff``'s run, DRC 0 on the same 418 windows.

The record's figures are not written into ``runs/signoff.csv`` by these
runs: ``signoff`` refuses ``--record`` with ``--release`` ("CI and releases
compare figures with the record; write it in a run of its own"), and no
recording run was made on the release files. ``make signoff``'s runs
compared their figures with the file: 22 of 22 (tile) and 26 of 26 (top)
within 2%, the top's from the run of 3bd07fb/82ff089 (setup 4.0 against
4.6 ps, power 333.53 against 333.51 mW, wire 640,490 against 640,564 um).

Open
----

- The tile's control-logic mutants by its own bench, for the release bar.
- The top's drop item (``tool:``), with its stand-in.
- ``make -j2 -k signoff`` took 5.3 hours (18,975 s), over the 4.5 hours.
- The top's ``levels`` item in ``make signoff`` (this procedure's fault).
