Tile VDD edge straps, and the top's timing models with OCV
==========================================================

This run carries the last two open parts of the run records Power and drop
at steady trellis operation, and timing models with the block's OCV, and
Both levels on the timing models with OCV, power and drop by detector
mode: the tile's drop with the DFE alone, which missed its 0.4% on VDD, and
the top's hand-off models with the block's OCV, which ``make views`` had
not written.

Tile grid
---------

With the DFE alone the tile of the last build dropped 0.461% on VDD at the
root buffer of the first DFE clock gate's tree, 2 um east of the tile's last
VDD strap on M5, where the VDD rails were fed from one side only. The
mend, a VDD strap on the M5 track 1.212 um from each side, inside the VSS
edge strap (``flow/mlse_tile/pdn.tcl``, pins kept clear of it in
``flow/mlse_tile/floorplan.tcl``), is the second attempt on the tile's grid;
the first (78ff4df, straps every 4.032 um) missed setup by 77.5 ps. It was
made in 79068e8, reverted in 4755c7f while the last build's top ran on the
tile without it, and restored in 90c1fe8.

The tile of this build is that attempt's tile. It was built from an empty
folder by ``make tile-final`` in a clone of 79068e8's tile scripts, whose
content stamps (``build/mlse_tile/stamps``) equal those of 90c1fe8 file for
file (``sha256sum -c``), so ``make`` reran none of the tile's stages here;
the tile's views and everything after them were made in this build.

The tile's ``signoff`` run of ``make -j2 -k signoff SIGNOFF_FLAGS=--record``
at c2d1c5a ends ``SIGNOFF PASS mlse_tile: 27 passed`` and wrote its figures
to ``runs/signoff.csv``:

.. code-block:: text

   pass  ir:drop/VDD: 0.23429 % (at most 0.4), 1.64 mV at clkbuf_leaf_5_u_gate_mlse[9].gated_clk (17.226, 113.13)
   pass  ir:drop/VSS: 0.211 % (at most 0.4), 1.48 mV at clkbuf_leaf_19_u_gate_mlse[8].gated_clk (17.226, 84.24)
   pass  clocks:port_skew/func/SS/core_clk: 0.03526 ns (at most 0.045175)
   pass  clocks:slew/func/TT: 37.208 ps (at most 60)
   pass  electrical:slew/func/SS: 0 pins over; worst place3694/A 0.2968 ns (at most 0.32)

Setup +23.8 ps at SS, +105.8 at TT, +143.1 at FF; hold +14.1 ps at SS,
+9.0 at TT, +3.4 at FF; port skew 35.3 / 31.8 / 29.6 ps (SS/TT/FF); 29.89 mW
at steady trellis operation; 42,304 cells, 5,551.1 um2 of cells, 57.9%
utilization; DRC (258 rules) and LVS pass.

Power and drop by detector mode, ``signoff run
signoff/mlse_tile.MODE.toml --only power,ir`` on the same tile, as ``make
power-modes`` runs them:

==========================  ========  ==============  ==============
Tile with edge straps       Power     Drop, VDD       Drop, VSS
==========================  ========  ==============  ==============
Steady trellis operation    29.89 mW  0.234%          0.211%
Handover workload           18.70 mW  0.180%          0.173%
DFE alone                   5.61 mW   0.175%          0.173%
==========================  ========  ==============  ==============

.. code-block:: text

   pass  ir:drop/VDD: 0.17543 % (at most 0.4), 1.23 mV at clkbuf_0_u_gate_dfe[1].gated_clk (28.134, 34.83)
   pass  ir:drop/VSS: 0.17257 % (at most 0.4), 1.21 mV at clkbuf_0_u_gate_dfe[1].gated_clk (28.134, 35.1)

The DFE alone drops 0.175% (was 0.461%); the node that missed is now fed
from both sides. The top's supply grid lands its V5 to V7 stacks on the new
straps as on the others: on the placed top of this build, tile 3 has VDD
vias at 1.212 um and 36.300 um from its west side.

Top's timing models
-------------------

``make views`` of the last build stopped in the top's SS model:

.. code-block:: text

   Error: handoff_views.tcl, 196 invalid command name "unset_clock_groups_asynchronous_all"

``model_margins`` (``flow/common/model_ocv.tcl``) times each input against
one clock at a time, with the top's two clocks in one asynchronous group,
and released the group with ``unset_clock_groups -asynchronous -all``,
which this OpenROAD does not carry out. The tile has one clock and takes
neither branch, so its views had been written. The group is now named and
released by name (c2d1c5a).

On the final files of the last build (top of 992ddda on the tile without
edge straps, saved apart), ``make views`` with ``HANDOFF_*`` pointed at
them writes both levels' views and reads them back: ``check_views`` 60 of
60 PASS. The top's timing lines:

.. code-block:: text

   PASS setup_ss             1140 arcs, model - netlist at most +0.00 ps (pclk pwdata[17]); no counterpart: none
   PASS hold_ss              1140 arcs, model - netlist at most +0.00 ps (core_clk sym_data[26]); no counterpart: none
   PASS late_ss              657 arcs, model - netlist at most -2.61 ps (core_clk scan_out[31]); no counterpart: none
   PASS insertion_ss         8 arcs, model - netlist at most +0.00 ps (core_clk fall_max); no counterpart: none
   PASS setup_ff             1140 arcs, model - netlist at most +0.00 ps (pclk pwdata[1]); no counterpart: none
   PASS hold_ff              1140 arcs, model - netlist at most +0.00 ps (core_clk sym_data[397]); no counterpart: none
   PASS late_ff              657 arcs, model - netlist at most -2.16 ps (core_clk scan_out[31]); no counterpart: none
   PASS insertion_ff         8 arcs, model - netlist at most +0.00 ps (core_clk fall_max); no counterpart: none

The same top's models written by the release's script (``flow/common/handoff_views.tcl``
of 0063716, which writes no OCV share), with the rest of the views the same,
fail the same check (``flow/common/check_views.sh --levels mlse_top``):

.. code-block:: text

   FAIL setup_ss             1140 arcs, model - netlist at most -247.78 ps (core_clk scan_en); no counterpart: none
   FAIL hold_ss              1140 arcs, model - netlist at most -51.57 ps (core_clk scan_in[0]); no counterpart: none
   PASS late_ss              657 arcs, model - netlist at most -2.61 ps (core_clk scan_out[31]); no counterpart: none
   FAIL insertion_ss         8 arcs, model - netlist at most +36.12 ps (core_clk fall_min); no counterpart: none
   FAIL setup_ff             1140 arcs, model - netlist at most -184.48 ps (core_clk scan_en); no counterpart: none
   FAIL hold_ff              1140 arcs, model - netlist at most -34.54 ps (core_clk sym_valid); no counterpart: none
   PASS late_ff              657 arcs, model - netlist at most -2.16 ps (core_clk scan_out[31]); no counterpart: none
   FAIL insertion_ff         8 arcs, model - netlist at most -28.79 ps (core_clk fall_max); no counterpart: none

The OCV share that each group of the top's input constraints gets, the
smallest and largest over the group's pins and both data edges (the
constraint of the new model less that of the release's script, read from
both Liberty files):

==============================  ===============  ===============  ===============  ===============
Inputs, clock                   Setup, SS (ps)   Hold, SS (ps)    Setup, FF (ps)   Hold, FF (ps)
==============================  ===============  ===============  ===============  ===============
``sym_data``, core_clk          42.9 to 52.2     43.5 to 52.6     27.3 to 33.3     27.8 to 33.7
``sym_valid``, core_clk         47.7 to 49.8     48.0 to 50.1     34.3 to 35.9     34.5 to 36.1
``txb_in``, core_clk            44.2 to 48.5     44.9 to 49.3     27.3 to 29.1     27.7 to 29.5
``core_rst_n``, core_clk        36.4 to 36.5     37.3 to 37.5     24.1             24.7
APB inputs, pclk                18.7 to 41.6     9.7 to 23.7      10.4 to 22.3     5.9 to 13.4
``presetn``, pclk               6.7 to 6.8       6.9 to 7.0       4.5              4.6
``scan_in``, core_clk           30.3 to 50.9     30.7 to 51.6     19.5 to 34.3     19.7 to 34.6
``scan_en``, core_clk           243.5 to 247.8   38.6 to 38.8     172.7 to 184.5   25.3
``test_mode``, core_clk         63.3 to 64.7     27.2 to 28.6     44.1 to 46.3     18.8 to 20.7
==============================  ===============  ===============  ===============  ===============

These are larger than the 38 ps of setup at SS and 25 ps of hold at FF that
the clock path to the port registers alone gives, because the share also
holds the data path inside the block and the tiles' own clock trees.
``scan_en`` fans out to every scan flop of the block and needs 3.79 ns of
setup at SS against ``core_clk`` in the model, which only shift mode asks
for (integration notes, Timing at the ports).

Top by detector mode
--------------------

The top's ``--only power,ir`` runs of the handover and DFE modes in the
last build (``make power-modes``, with ``-D tile_report`` at the tile's run
of the same mode) give 36.14 and 36.03 mW with a macro power of 0 mW in
their figures, where the steady trellis run, on the tile's whole sign-off
run, gives 512.15 mW of which 475.59 mW is the tiles'. So those two runs
count no current in the tiles, and their drop items (1.091% / 0.505% and
1.087% / 0.503%, quoted in the run record Both levels on the timing models
with OCV, power and drop by detector mode) are the top's own cells alone.
The block's power in those modes is the top's own cells plus sixteen
tiles, 36.14 + 16 x 18.56 = 333.0 mW and 36.03 + 16 x 5.50 = 124.0 mW, and
the top's drop in them is the stand-in's (``make ir-check`` on both
levels' power tables of the mode): 1.010% / 0.609% and 0.966% / 0.500%.

Top on the tile with edge straps
--------------------------------

The top's flow in the same ``make`` started on this tile's views at
c2d1c5a. At global route (``5_1_grt.log``) it had no overflow, WC setup
-1.2 ps at ``u_mode_ctrl.auto_dfe`` and WC hold +15.8 ps, as the last
build had at that stage (-14.9 ps and +10.8 ps at d14a1b2). Stage times:
synthesis 0.7 minutes, placement 4.9, clock tree 4.2, global route 22.9,
detailed route 50.1, eco 45.5, balance 5.6.

The balance stage then started at -368.9 ps of hold, and hold round 1
found 1,125 register inputs under 3 ps (15 in the last build). The worst
path, ``previous_data[110]`` into ``g_tile[2].u_tile/win_data[54]`` at FF:

.. code-block:: text

     1   32.0   12.8   18.6  333.0 ^ clkbuf_0_clock_tap_2_clk/Y (BUFx8_ASAP7_75t_L)
               266.0   88.0  421.0 ^ clkbuf_1_0__f_clock_tap_2_clk/A (BUFx8_ASAP7_75t_L)
     1   54.4   20.6   38.1  459.1 ^ clkbuf_1_0__f_clock_tap_2_clk/Y (BUFx8_ASAP7_75t_L)
               868.2  287.5  746.6 ^ g_tile[2].u_tile/core_clk (mlse_tile)
                                    -352.7   slack (VIOLATED)

The eco stage moves each clock driver with a clock pin over 50 ps at SS
to the middle of its sinks (``flow/mlse_top/eco.tcl``, Clock leaves),
taken from the sink cells' origins. On this tile the tiles' clock pins
came over 50 ps for the first time, so the sixteen buffers that drive
them were moved too, to the tile's origin: ``clkbuf_1_0__f_clock_tap_2_clk``
went to (95.5, 9.7) um, the tile's south-west corner, 250 um from its clock
pin at (115.4, 268.9) um on the tile's north edge (in the last build it
stood at (115.3, 272.2) um). The middle is now taken from the sink pins'
own shapes (9b156a3), and the top reruns from its detailed route. The
clock tree stage's leaf balance, which averages origins the same way,
leaves the tiles out and needs no change.

With 9b156a3 the eco stage (44.9 minutes) moved the same sixteen buffers
next to the tiles' clock pins, and the balance stage (``reports/5_4_balance.rpt``)
read:

.. code-block:: text

   before: setup -66.4 ps (TNS -213.0), hold -77.6 ps, both corners
   after: setup 10.4 ps (TNS 0.0), hold -50.3 ps, both corners
   after: port registers' clock SS latest mean 831.9 ps, worst 37.1 ps from it (input_data[363]$_DFF_P_/CLK); FF earliest mean 481.0 ps, worst 80.9 ps from it (input_data[455]$_DFF_P_/CLK)

In the last build the same stage ended at -2.1 ps of setup and -0.6 ps of
hold, with the port registers 37.9 ps (SS) and 59.9 ps (FF) from their
mean. The worst hold path, ``input_data[458]`` to ``previous_data[458]/D``
at FF, is captured through ``wire13877``, a long-wire clock buffer whose
input wire from ``clkbuf_4_14__f_clock_tap_10_clk_regs`` carries 50.5 fF
(182.5 ps through the buffer and its wire at FF), where the launch leaves
through its neighbour ``wire13878``. The hold stage puts a repeater on
such clock wires and hold buffers on what is left; its round 1 found 21
register inputs under 3 ps (15 in the last build) and 17 clock buffer
inputs over 150 ps. The hold stage's three rounds took 43.0, 40.9 and 38.8
minutes (round 2 found 1 register input under 1 ps). The final stage
(``reports/6_final_margin.rpt``, the stage's own timing) ended:

.. code-block:: text

   after: setup 10.0 ps (TNS 0.0), hold 3.4 ps, both corners; 58 cells to SLVT, 0 a step slower, 0 for the last setup margin
   after: port registers' clock SS latest mean 832.3 ps, worst 38.7 ps from it (input_data[456]$_DFF_P_/CLK); FF earliest mean 481.7 ps, worst 32.8 ps from it (dec_data[148]$_DFF_P_/CLK)

The top's ``signoff`` run, its own checks, its views and its power and
drop by mode had not run when this record was written.

Not checked
-----------

- The top on the tile with edge straps past its final stage: its ``signoff`` run (DRC and LVS of the top's stacks
  on the new straps among it), flat timing, scan, reset, the netlist
  bench, its views and its power and drop by mode.
- The read-back of the tile's hand-off views with the straps: they were
  written in this build, and ``make views`` reads them back after the top.
- ``.ci/run`` on a clean clone of c2d1c5a with an empty ``HOME`` passed
  (45.7 minutes, at low priority beside the top's routes); it was not run
  again on the later commits, which change the top's eco stage and
  documents only.
