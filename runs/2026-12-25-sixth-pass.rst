Sixth pass: the slew stage folded into the hold stage, in rounds
================================================================

The tile is that of the fourth pass (commit fc9d55b, ``SIGNOFF PASS``). The
top of the fifth pass (scripts of 5d58536) ended ``SIGNOFF OPEN`` on the
tool's drop item alone, but flat timing failed on one input buffer inside
tile 1 at 322.9 ps of edge at SS. This pass starts from that top's balanced
database (``5_4_balance.odb``, which the scripts of this pass build
unchanged) and replaces the hold and slew stages.

Why the slew stage missed
-------------------------

Slews of every tile pin over 200 ps (and other pins over 280 ps) at SS
were read on the hold stage's database and on the final one of 5d58536, each
on its own extraction, in a short OpenROAD session outside the flow. 419 tile pins
appear in both. The slew stage touched 94 nets, but its reroute also moved
the wires of nets it did not touch, where the router ripped up their
neighbours:

.. code-block:: text

   tile pin                          hold stage  final   net
   g_tile[1].u_tile/ref_level[118]   215.7       297.7   touched (tile 0's load got a repeater)
   g_tile[0].u_tile/ref_level[11]    240.8       274.9   not touched
   g_tile[0].u_tile/ref_level[25]    202.7       236.6   not touched
   g_tile[1].u_tile/ref_level[11]    226.1       251.0   not touched
   change over the 419 pins: 10th percentile -6.4, median 0, 90th percentile +6.3 ps

The net of ``ref_level[118]`` got its repeater halfway to tile 0's pin,
the only load then over 250 ps, and the old wire to tiles 1 and 2 came out
82 and about 70 ps slower. With up to 51 ps more inside the tile, tile 1's
input buffer read 322.9 ps in flat timing.

One round: 165 violations left
------------------------------

The first change (0939796) folded both stages into one: tile pins over
230 ps, every load of a chosen net over 200 ps behind its repeater, then
extraction and further rounds on what was still over 265 ps. On the
balanced top the first round took 260 nets and 9 hold endpoints. Its
detailed route stopped 40 minutes in on a net it had not touched, was run
again in the same session with that net rerouted, and ended with 165
violations that did not change over its last 61 iterations:

.. code-block:: text

   [ERROR DRT-1231] Pin previous_data\[411\]$_DFF_P_/SI does not have access point
   hold eco: DRT-1231 at previous_data\[411\]$_DFF_P_/SI, wires of _02609_ destroyed, route again
   Number of violations: 4479, 360, 328, 165, 165, ... 165 (iteration 64)
   96 Metal Spacing, 44 Lef58CutSpacingTable, 14 Short, 9 Lef58EolKeepOut, 2 Lef58SpacingEndOfLine

Most lay within 10 um of a new cell in the north strip. The routed database
of that round, read in a new session and routed again with nothing else
changed (a trial outside the flow, 8 threads), came to 78 violations after the first
iteration and to 0 after the sixth. So the route was not out of room: the
router, run a second time in one session after stopping, does not resolve
what it leaves.

Three rounds, one session each
------------------------------

``flow/mlse_top/hold_eco.tcl`` (6ef179c) now runs one round a session on the
extracted result of the round before, and ``flow/mlse_top.mk`` runs three.
A round with nothing to do passes its database on. A round that stops on
DRT-1231 lists the pin in ``reports/5_5_hold_access.txt`` and exits with
status 3, and the recipe runs it again in a new session with that pin's
net rerouted too (at most three times).

=====  ====  =========  =========  =====================  ==========
Round  Hold  Tile pins  Other      Repeater               Nets
             over       pins over
=====  ====  =========  =========  =====================  ==========
1      3 ps  300 ps     300 ps     halfway                115
2      1 ps  250 ps     300 ps     all loads over 200 ps  94
                                   (tile) or 250 ps
3      1 ps  265 ps     305 ps     as round 2             0
=====  ====  =========  =========  =====================  ==========

The first two rounds follow the hold and slew stages of the fifth pass,
whose routes were clean, with all of a net's slow loads behind its repeater
in the second. The third catches what the second round's route moved.

On the balanced top the first round took the same 9 hold endpoints
(14 buffers) and 115 nets as the fifth pass's hold stage (its database
is of the same size but not byte for byte the same). The second took 94 nets, as the slew stage had,
now with all of each net's slow loads. The third found nothing to do:

.. code-block:: text

   round 1: detailed route 0 violations (3989, 226, 156, 0), 55 minutes
   round 2: register inputs under 1 ps of hold: 0; nets over the round's threshold: 94
            detailed route 0 violations (3625, 187, 121, 0), 37 minutes
   round 3: register inputs under 1 ps of hold: 0; nets over the round's threshold: 0
            49 seconds
   no DRT-1231 in any round

The worst tile pin of the final top reads 264.5 ps at SS
(``g_tile[15]`` ``ref_level[17]``), 12 tile pins read over 250 ps, and the
worst pin of the top is ``u_passthrough.data_out[379]/D`` at 304.7 ps.

Sign-off
--------

``signoff`` on the final top (scripts of 6ef179c, ``--record``) ends
``SIGNOFF OPEN`` on the tool's drop item alone, as before; the item was
tried again and stays pending (``tool:``):

=======================================  ================  ================
Top, ``signoff``                         Fifth pass        Sixth pass
                                         (5d58536)         (6ef179c)
=======================================  ================  ================
Setup SS / TT / FF, func (ps)            +9.4 / +138.4     +9.3 / +138.4
                                         / +209.0          / +209.1
Setup SS, shift (ps)                     +82.4             +80.7
Hold SS / TT / FF, both modes (ps)       +4.0 / +8.5       +4.0 / +8.8
                                         / +3.5            / +4.1
Port-register skew SS / TT / FF (ps)     32.3 / 34.1       32.3 / 34.1
                                         / 35.0            / 35.0
Clock-pin slew at TT (ps)                38.5              38.9
Slew, worst pin at SS (ps)               297.3             304.7
Static drop (tool item), VDD / VSS       4.29% / 3.57%     4.29% / 3.57%
DRC, LVS, routing                        pass              pass
Own cells, SLVT share                    29,277, 11.2%     29,277, 11.2%
Power (workload, TT)                     335.5 mW          335.5 mW
Flat timing                              FAIL (1 pin       PASS
                                         322.9 ps)
Verdict                                  OPEN (drop, tool  OPEN (drop, tool
                                         item only)        item only)
=======================================  ================  ================

TNS is 0 in every mode and corner. The top's own cells draw 37.1 mW of the
335.5 mW (clock 12.9, sequential 8.4, combinational 15.8, leakage 0.09);
the sixteen tiles add 298.4 mW. Latency of the clock to the top's
registers is 764 ps at SS.

Own checks
----------

On the final netlists (top 6ef179c, tile fc9d55b) every own check passes:

- flat timing (``flow/common/flat_timing.sh``): setup +9.3 ps at SS and
  +209.1 ps at FF (func), +80.7 ps at SS (shift); hold +4.0 ps at SS and
  +1.8 ps at FF (inside tile 3); no pin over its slew limit in any session,
  the tiles' insides included; ``FLAT TIMING PASS``;
- check_final (outline, grid, channels 6.48 um, SLVT 11.2% of 29,277
  cells), the clock report (top registers 776.4 to 845.9 ps at SS, 462.8 to
  513.0 ps at FF; tile pins within 28.2 ps at SS);
- scan shift through all 36 chains (60,044 flops, longest 1,760, 929 s),
  the four-state reset with three seeds, and the bench's handover run on
  the netlists (16 runs, FIGURE lines as on RTL: 96 symbols a cycle,
  latency 21 and 21, ten handovers each way in 48,000 cycles);
- the own drop analysis (``make ir-check``): 1.06% (VDD) and 0.63% (VSS)
  against 1.6%.

The hand-off views of the top were rebuilt from this final top with
``make views`` (tile views of fc9d55b unchanged) and read back: 60 of 60
items pass, the top's Liberty within -2.06 ps of the netlist at SS and
-1.91 ps at FF on its clock-to-output arcs.

Not done
--------

``make -k signoff`` from a clean checkout was not run. The hold stage's
three rounds took 93 minutes against 101 for the fifth pass's hold and slew
stages, so the critical path is still about 9 hours against 4.5. The stuck
violations of the one-round trial were resolved by a second route in a new
session only on that trial's database; whether a same-session rerun always
leaves such violations was not tried further.
