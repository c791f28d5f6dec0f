Fifth pass: hold buffers and slew repeaters on the routed top
============================================================

The tile is that of the fourth pass (commit fc9d55b, ``SIGNOFF PASS``). The
top of the fourth pass (scripts of ff19436) missed hold at FF on three
scan-chain steps and the slew limit on one pin, and flat timing read
-3.9 ps of setup into tile 15. This pass starts from that top's clock
repeater database (``5_3_clock.odb``, which the scripts of this pass build
unchanged) and changes two stages.

Balance: 60 ps into the tiles
-----------------------------

Flat timing of the fourth-pass netlists read ``input_data[8]`` into
``g_tile[15]`` ``win_data_q[78]`` at -3.9 ps at SS, where the top alone read
+45.7 ps at the tile's pin: the tile's timing view times its inside without
the 5% derates, and four of the path's five BUFx16f were RVT.
``flow/mlse_top/balance.tcl`` now swaps cells to SLVT on paths into a tile
with less than 60 ps (was 40 ps). Its first setup round took 46 endpoints
and 338 cells (41 and 311 before); the stage's slack summary is otherwise
unchanged (setup +10.2 ps, hold -11.7 ps, both corners).

Hold stage (``5_5_hold.odb``)
-----------------------------

The three hold misses are scan-chain steps between two sibling leaves of
tile 10's tap in the north strip: the capturing leaf arrives 86 ps after the
launching one at FF (38 ps after reconvergence), and every cell on the
steps was already at its slowest Vt, so a Vt step could not mend them. The
slew miss is the last pass-through hop of bit 370, whose driver was already
an SLVT BUFx12f. Both need a cell on the wire.

``flow/mlse_top/hold_eco.tcl`` reads the balanced top with the balance
stage's extraction, and:

- puts a BUFx2 RVT in front of each register input under 3 ps of hold at SS
  or FF in either mode, until the estimate reads 10 ps, as long as setup
  keeps 60 ps: 9 endpoints, 14 buffers;
- gives each net with a pin over 300 ps at SS one SLVT BUFx12f repeater
  halfway between its driver and the slow loads: 115 nets. Tile input pins
  count: the tile's timing view sets no limit on them, but each drives one
  of the tile's input buffers, which the 320 ps limit holds. Most of the
  115 are the reference-level broadcast into the three tiles at each end of
  the row (up to 725 ps at ``g_tile[15]`` ``ref_level[111]``);
- legalizes the new cells with every other cell locked (largest move
  3.7 um) and routes only the touched nets.

.. code-block:: text

   register inputs under 3 ps of hold (SS or FF, func or shift): 9
   nets with data pins over 300 ps at SS: 115
   previous_data[459]$_DFF_P_/SI: hold -11.7 ps, setup 752.4 ps; buffer ...: hold 1.0 ps; buffer ...: hold 12.3 ps
   net19765: u_passthrough.data_out[370]$_DFF_P_/D 368.1 ps; repeater at 627.6 263.0 um
   detailed route 50.5 minutes on 12 threads, 0 violations; stage 59 minutes

``signoff`` on the final top (scripts of b68ee2c, ``--record``) passes every
check but the drop item of the tool, which stays pending (``tool:``):

=======================================  ================  ================
Top, ``signoff``                         Fourth pass       Fifth pass
                                         (ff19436)         (b68ee2c)
=======================================  ================  ================
Setup SS / TT / FF, func (ps)            +10.2 / +138.8    +10.1 / +138.5
                                         / +209.1          / +208.5
Setup SS, shift (ps)                     +86.4             +89.6
Hold SS / TT / FF, both modes (ps)       +3.0 / +4.0       +4.0 / +8.8
                                         / -11.7 (3)       / +4.1
Port-register skew SS / TT / FF (ps)     33.0 / 34.6       32.7 / 34.3
                                         / 35.4            / 35.2
Clock-pin slew at TT (ps)                38.5              38.4
Slew, worst pin at SS (ps)               368 (1 over)      312.3 (none
                                                           over)
Static drop (tool item), VDD / VSS       4.29% / 3.57%     4.29% / 3.57%
DRC, LVS, routing                        pass              pass
Own cells, SLVT share                    29,054, 10.4%     29,183, 10.9%
Power (workload, TT)                     335.4 mW          335.4 mW
Verdict                                  OPEN (hold, slew, OPEN (drop, tool
                                         drop)             item only)
=======================================  ================  ================

The top's own cells draw 37.0 mW of the 335.4 mW (clock 12.9, sequential
8.4, combinational 15.8, leakage 0.08 among them); the sixteen tiles add
298.4 mW. Latency of the clock to the top's registers is 764 ps at SS.

The project's own checks on the final netlists (top b68ee2c, tile fc9d55b):
check_final passes (outline, grid, channels, SLVT 10.9% of 29,183 cells),
the clock report passes (top registers 776.2 to 846.0 ps at SS, 462.7 to
512.9 ps at FF; tile pins within 28.5 ps at SS), scan shift passes through
all 36 chains (60,044 flops, longest 1,760, in 1,216 s), the four-state
reset passes with three seeds, and the bench's handover run on the netlists
gives the same FIGURE lines as on RTL (96 symbols a cycle, latency 21 and
21, ten handovers each way in 48,000 cycles).

Flat timing: slew inside the tiles
----------------------------------

``flow/common/flat_timing.sh`` now also counts pins over their slew limit,
the tiles' insides included. Run on the fourth-pass netlists (ff19436,
``func ss``), it failed on 173 pins, worst 770.5 ps at
``g_tile[15].u_tile/input16/A``, which the top alone cannot see. On the
fifth-pass netlists setup and hold are met in every session (setup +10.1 ps
at SS, the worst path into a tile +20.9 ps, where it was -3.9 ps; hold
+4.0 ps at SS and +1.7 ps at FF inside tile 4), but six pins inside the
tiles are still over the limit at SS and three at FF:

.. code-block:: text

   g_tile[0].u_tile/input12/A            320.0  386.0  -66.0 (VIOLATED)
   g_tile[15].u_tile/input7/A            320.0  374.9  -54.9 (VIOLATED)
   g_tile[0].u_tile/input16/A            320.0  333.0  -13.0 (VIOLATED)
   g_tile[0].u_tile/input41/A            320.0  332.9  -12.9 (VIOLATED)
   g_tile[0].u_tile/input31/A            320.0  332.2  -12.2 (VIOLATED)
   g_tile[15].u_tile/input44/A           320.0  323.6   -3.6 (VIOLATED)

They are input buffers behind ``ref_level`` pins at 273 to 348 ps at SS in
the top: the repeater of the hold stage stands halfway to the three far
tiles' centre and still drives up to 110 um, and inside a tile the wire from
the pin to its input buffer adds up to 51 ps of edge. Flat timing therefore
ends ``FLAT TIMING FAIL`` on this top. 149 tile pins read over 250 ps at
SS, each with 139 ps of setup or more.

Slew stage into the tiles
-------------------------

``flow/mlse_top/slew_eco.tcl`` (``make top-slew``, ``5_6_slew.odb``) reads
the hold stage's routed top on a fresh extraction and holds tile input pins
to 250 ps and other pins to 300 ps at SS, with one SLVT BUFx12f at the slow
loads' centre (halfway along the wire for a single load) where they keep
60 ps of setup. On the top of b68ee2c it took 94 nets (largest move 6.7 um).
Its first run (scripts of d03f14c) stopped 41 minutes into detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin previous_data\[108\]$_DFF_P_/SI does not have access point

The flop stands 5 um from the nearest new cell, on a net the stage had not
touched. The stage now also destroys that net's wires, and on DRT-1231
destroys the named pin's net and routes again (29594f8). Its second run
routed the 94 nets with 0 violations and no DRT-1231 (detailed route 39
minutes on 12 threads, stage 42 minutes), and the final files are built from
it again (5d58536).

``signoff`` on that final top (scripts of 5d58536, ``--record``) again ends
``SIGNOFF OPEN`` on the tool's drop item alone:

=======================================  ================  ================
Top, ``signoff``                         Hold stage        Slew stage
                                         (b68ee2c)         (5d58536)
=======================================  ================  ================
Setup SS / TT / FF, func (ps)            +10.1 / +138.5    +9.4 / +138.4
                                         / +208.5          / +209.0
Setup SS, shift (ps)                     +89.6             +82.4
Hold SS / TT / FF, both modes (ps)       +4.0 / +8.8       +4.0 / +8.5
                                         / +4.1            / +3.5
Port-register skew SS / TT / FF (ps)     32.7 / 34.3       32.3 / 34.1
                                         / 35.2            / 35.0
Clock-pin slew at TT (ps)                38.4              38.5
Slew, worst pin at SS (ps)               312.3             297.3
Static drop (tool item), VDD / VSS       4.29% / 3.57%     4.29% / 3.57%
DRC, LVS, routing                        pass              pass
Own cells, SLVT share                    29,183, 10.9%     29,277, 11.2%
Power (workload, TT)                     335.4 mW          335.5 mW
Verdict                                  OPEN (drop, tool  OPEN (drop, tool
                                         item only)        item only)
=======================================  ================  ================

Flat timing of the final netlists (top 5d58536, tile fc9d55b) meets setup
and hold in every session (setup +9.4 ps at SS, into tile 15 +19.9 ps; hold
+4.0 ps at SS and +1.8 ps at FF) and passes at FF, but one pin inside a tile
is still over the slew limit at SS, in both modes:

.. code-block:: text

   fail: func_ss: 1 pins over their slew limit, worst 322.9 ps (limit 320.0) at g_tile[1].u_tile/input23/A

It is the input buffer of ``ref_level[118]`` in tile 1, whose pin read under
250 ps when the stage chose its nets (only tile 0's pin of that net was
over, at 251.7 ps) and came out slower once rerouted. Flat timing therefore
still ends ``FLAT TIMING FAIL``. The other own checks on these netlists pass:
check_final (SLVT 11.2% of 29,277 cells), the clock report (top registers
776.8 to 846.2 ps at SS), scan shift through all 36 chains (60,044 flops,
1,168 s), the four-state reset and the bench's handover run on the netlists
(FIGURE lines as on RTL), and the own drop analysis reads 1.06% (VDD) and
0.63% (VSS) against 1.6%. The hand-off views were not rebuilt from this top
(they are those of b68ee2c, read back 60/60).
