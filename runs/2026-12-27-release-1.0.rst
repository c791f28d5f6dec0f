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

``make -j2 -k signoff`` started at 05:05 UTC; its end is given below
(Status of this record). Stage times in minutes, from each stage's ``time`` line:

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
Top ``signoff`` and the own checks     -        see below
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

Status of this record
---------------------

The top's ``signoff`` runs and the own checks were still running when this
record was first committed; their results follow in the next commit.
