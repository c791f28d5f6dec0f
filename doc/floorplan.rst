Top floorplan
=============

``mlse_top`` is a row of sixteen hardened ``mlse_tile`` macros with a ring of
standard-cell strips around it. Each tile sits under the six symbols it
decides and over the six decisions it gives, so the wide buses run straight
north-south and only a few hundred bits ever travel along the die. The sizes
below are set once in ``flow/common/outline.tcl``, which the tile flow, the
top flow and both placed-database checks read. ``flow/mlse_top/floorplan.tcl``
and ``flow/mlse_top/pdn.tcl`` build the top from them, and
``flow/mlse_top/check_placed.tcl`` holds the placed database to them.

Grid
----

Along x, every tile origin, the tile width and the channel are multiples of
0.432 um. That is the smallest step that lands on the placement site (8 sites
of 0.054 um) and on the M3 (12 tracks of 0.036 um) and M5 (9 tracks of
0.048 um) grids, so the tile's edge pins and M5 straps line up with the top's
tracks in every copy. Along y, sizes are whole rows of 0.27 um, and the tile
origin is on a pair of rows (0.54 um) so that the tile's rails keep the VDD
and VSS order of the top's rows.

Die and tile row
----------------

The tile is 37.584 x 259.20 um (87 grid steps by 960 rows), sized from the
first synthesis at a look-ahead depth of 4 for about 58% utilization once the
clock tree and repair are in. The tiles stand west to east in symbol order,
all in R0, with tile ``k`` (instance ``g_tile[k].u_tile``) at

.. code-block:: text

   x = 8.64 + 44.064 k,   y = 9.72

The pitch of 44.064 um is 102 grid steps and leaves a channel of 6.48 um
between neighbours, well under the 12 um that the specification allows. The
die follows from the row and the four strips around it:

=============  ================================================  ==========
Dimension      Sum                                               Result (um)
=============  ================================================  ==========
Width          8.64 west + 16 x 37.584 + 15 x 6.48 + 10.80 east  717.984
Height         9.72 south + 259.20 + 19.44 north                 288.36
=============  ================================================  ==========

That is 2.49:1 with the long side east-west. The rows fill the die except
for one row at the north and south edges, because a supply rail lying on the
die edge loses its vias in pdngen.

Strips and channels
-------------------

The north strip is sized by wiring, not by cells. It holds the input and
previous-cycle registers (673 flops each) over their symbols, the broadcast
repeaters, the monitor with its delay line and the mode controller, about
2,500 flops in all, which fill only about 15% of its rows. What it must
carry is the broadcast (132 bits from the controller in the middle to a
repeater in each half, then on to eight tiles each), the 28 wrap-around bits
of symbols 0 to 3 running east to tile 15 and the 28 bits of symbols 92 to 95
running west to the warm-up register. With 72 rows there are about 400 M4
and 300 M6 tracks along the strip, which leaves room beside those 200 or so
long horizontal wires for the local ones.

The south strip holds the output register, 193 flops right under the
tiles' ``out_dec`` pins. It needs little area, so it is as low as the supply
mesh allows: 9.72 um is one M8 pitch, which puts a VDD and a VSS strap over
it. After global placement each output flop, with the inverter on its QN and
the buffers up to its pin, moves under its own ``dec_data`` pin. The
monitor keeps its own copy of the ten decision bits and the valid that it
watches, placed beside it in the north strip. Shared with the output
register, those flops were pulled north into the 405 ps output budget, and
once the clock tree was built the hop from the south edge to the monitor
missed setup by 101 ps at SS.

The west end (8.64 um) holds a column of the 392 stage-1 flops of the
pass-through and, beside tile 0, the 28-bit warm-up register. The east end
(10.80 um) holds the 392 stage-2 flops, the APB slave, the clock-domain
crossings, the reset synchronizers and the clock entry. Each stage-1 and
stage-2 flop is fixed level with its own pin before global placement. Left
to the placer, a stage can slide along its net, since every position is the
same wire length, and eat into the 450 ps port budget, while the hop
between the stages has the full cycle.

Rows stop 0.54 um short of a tile's sides and 1.08 um short of its north and
south edges. The side keep-out separates the top's cells from the tile's
own edge cells, and the wider one at the ends leaves room for the vias onto
the tile's M3 and M5 edge pins. Every channel therefore has 5.40 um of rows,
where the repeaters of the pass-through and of the wrap-around buses sit.
Taps are placed every 25 um along each row, with one at each row end.

Wires across the die
--------------------

Three single-cycle hops run most of the die's length: the pass-through from
stage 1 to stage 2 (about 715 um), the wrap-around symbols from the input
register over tile 0 to tile 15 (about 650 um) and symbols 92 to 95 from the
previous-cycle register over tile 15 to the warm-up register (about 690 um).
Behind one strong buffer such a wire meets the slew limit and still takes
about 700 ps at SS, so placement repairs every net to repeaters at most
150 um apart. That keeps a hop near 0.55 ps/um and inside the 450 ps that
the tile's window budget allows. The repeaters stand in the channels, since
the tiles have no rows, and the wires run on M6 over the tiles.

The reference levels reach the tiles from repeaters in the north strip. Each
tile input is 20.7 fF (the tile's view), and the tile's view sets no slew
limit on its inputs, so until the scripts of 272a795 the top's repair never
saw them: at the placement estimate of the 740722e top 863 tile pins read
over 250 ps (``g_tile[0]`` ``ref_level[103]`` 687 ps, four tiles behind one
BUFx24 over 176 um of M2 to M4), and once routed 369 read over 320 ps, up to
775 ps at ``g_tile[15]`` ``ref_level[103]``, where each drives one of the
tile's input buffers, which the 320 ps limit holds. Flat timing counts
those pins. The flow's stages now read a copy of the tile's views with a
limit of 250 ps on every input (``flow/mlse_top/tile_limits.py``; sign-off,
the views and the own checks read the views as written), so placement,
global route and the eco stage buffer these nets like any other.

Inside the tile an input pin drives its input buffer through up to 51 ps
more of edge, and rerouting moves the edges of wires that a stage did not
touch by up to about 35 ps, where the router rips up their neighbours. The
hold stage on the routed top (``flow/mlse_top/hold_eco.tcl``) therefore
takes what the eco stage's route moved, in rounds of one session each on
the extracted result of the round before: the first gives a repeater to
every net with a tile pin over 250 ps or another pin over 290 ps, which
drives every load of the net over 200 ps (tile pins) or 250 ps (other
pins) from their centre, so that the loads left on the old wire are the
near ones; the later rounds catch what a round's route moved: tile pins
over 265 ps, other pins over 305 ps and hold under 1 ps. 265 ps at the pin
and 51 ps inside stays under the 320 ps limit. The first round's 290 ps
is 15 ps under the later rounds' threshold because its route moves the
wires it did not touch (one pass-through pin from 295.5 to 313.7 ps on the
top of 3bd07fb/82ff089), and it leaves a net whose loads have under 60 ps
of setup unless a pin of it is over 295 ps (tile pins 265 ps). A round with
nothing to do passes its database on without a route. Each round looks for hold after its
repeaters are in, since a repeater on a clock leaf delays that leaf's
registers: on the top of 144d143 four registers below three of the first
round's clock repeaters went from 5.9 to 9.9 ps of hold to as little as
-3.0 ps, and a second route of 41.5 minutes followed.

Pins
----

Pins are placed by script at computed positions on the routing tracks. North
and south pins are on M5, the layer of the tile's window and decision pins.
The pass-through crosses the die on M6 over the tiles, so its pins are M6 at
both ends. All other east-edge pins are on M4. Every signal pin is on M4 to
M6, below the top routing layer M7.

===========================  =====  =====  ==================================================
Pins                         Edge   Layer  Position
===========================  =====  =====  ==================================================
``sym_data[7i+6:7i]``        north  M5     over tile ``i/6``, the 42 bits of a tile spread
                                           evenly over its 37.584 um (0.895 um apart), bit 0
                                           westmost
``sym_valid``                north  M5     x = 4.32, over the west end
``dec_data[2i+1:2i]``        south  M5     under tile ``i/6``, 12 bits a tile, 3.132 um apart
``dec_valid``                south  M5     x = 4.32, under the west end
``txb_in[b]``                west   M6     y = 9.72 + (b + 0.5) x 259.20 / 392, about 0.66 um
                                           apart over the tile row
``txb_out[b]``               east   M6     level with ``txb_in[b]``
Clock, APB and scan pins     east   M4     from 3.24 um below the north-east corner, 0.96 um
                                           apart, in the order ``core_clk``, ``core_rst_n``,
                                           ``pclk``, ``presetn``, APB inputs, APB outputs,
                                           ``scan_en``, ``test_mode``, ``scan_in``,
                                           ``scan_out``
===========================  =====  =====  ==================================================

The clock enters at the north-east corner, where its trunk along the north
strip starts.

Clock tree
----------

``core_clk`` reaches sixteen tile clock pins and about 3,670 flops of the
top's own, spread over the whole die: the input and previous-cycle registers
in the north strip over their tiles, the output register in the south strip
under them, and the two pass-through columns at the west and east ends. The
port registers among them (input, output and both pass-through stages, 1,650
flops) must lie within 45 ps of their mean arrival at every corner, and
each top flop that talks to a tile must be clocked with the tile's own flops,
which see the clock 225 to 363 ps after the tile's pin at SS (the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` of the second routed
tile's view). The stock tree builder
met neither: it put the top's registers 550 to 718 ps after the port at SS.
``flow/mlse_top/cts.tcl`` therefore builds the upper tree itself and leaves
only the leaves to the builder.

=======  ==================================  =========  ========================
Level    From, to                            Length     Buffers
=======  ==================================  =========  ========================
Trunk    east port to the die centre          354 um    3 BUFx12f, 118 um apart
Half     centre to the middle of each half    176 um    BUFx12f at the centre,
                                                        one halfway, one at the end
Quarter  half to quarter                       88 um    BUFx12f
Pair     quarter to a pair of tiles            44 um    BUFx12f
Tap      pair to a tile                        22 um    BUFx12f over the tile pin
=======  ==================================  =========  ========================

Every node stands in the north strip at y = 278.10 um and the taps at
270.27 um, just above each tile's clock pin, so that all sixteen paths from
the port to a tap have the same wire and the same nine buffers. The script
finds the sinks by query: every pin on the port's net is moved to the tap of
the tile whose span (half a channel either side) holds it, with the end
columns going to taps 0 and 15. The builder then builds a tree below each tap
with leaves of at most 16 sinks within 20 um. It does not delay the flops to
the tile pin's insertion delay (it inserted no delay buffers, design review
R15): the alignment with the tiles comes from the balancing target below.

The builder's trees below the taps differ in depth, since a tap has 96 to
565 flops, and the south strip's flops hang 260 um below their tap. Leaf
balancing evens them out: the flops of each clock net that arrive more than
13 ps before the latest net of the first round get a BUFx4 between them and
their driver, in rounds, until none do. Half a BUFx4's delay at SS is 13 ps,
so no net ends further than that from the target.

On the placed trial with the second routed tile's views (estimated clock
wires on M5 and M6 at SS), the taps were within 1.6 ps of each other
(456.5 to 458.1 ps) and the top's registers within 27 ps (752.6 to
779.5 ps), using 1,229 balancing buffers in six rounds. The top's flops
therefore see the clock about 308 ps after their tile's pin, inside the
tile's own spread. The routed figures are in the run records.

Routed, the tree reads differently. On the third routed top the east half
reached its taps 25 ps after the west half at SS (its wires share the north
strip's tracks with the trunk, and every level adds a few ps), and the
balance buffers below the taps, up to six BUFx4 in a row, spread the top's
registers over 113 ps. The port registers lay 62 ps from their mean at SS
and FF. Two stages therefore finish the tree on the routed database.
``flow/mlse_top/eco.tcl`` moves a leaf driver that stands far from its
sinks (two long-wire buffers of tile 10's tap drove 26 flops over 164 um of
M3, 227 ps of slew) to the middle of its sinks before the eco reroute.
``flow/mlse_top/balance.tcl`` then evens out the arrivals by threshold
voltage alone, which keeps every wire: the tree's nodes from the halves down
to the taps against the mean of the taps, and then every buffer below the
taps, a level at a time, against the port registers' mean. A buffer steps
from RVT to LVT to SLVT to be faster, or back to be slower, by about 5 ps at
SS a step. Each is judged on its registers' deviation at SS (latest arrival)
and at FF (earliest arrival, scaled to the SS latency), the FF one weighted
twice, since the wires, which a Vt step does not speed, make up more of the
delay at FF.

Supply grid
-----------

The top's mesh is on M8 and M9, which no signal uses. Via stacks join it to
the tiles' M5 straps and, through short M5 straps in the strips and
channels, to the standard-cell rails.

=========  ========  =================  =======================================
Layer      Width     Pitch of one rail  Placement
=========  ========  =================  =======================================
M1, M2     0.018     0.54               followpins on every row
M5         0.12      2.16               VSS 1.08 um east of VDD, in the strips
                                        and channels only, stopped by the
                                        tiles' keep-outs
M8         1.6       9.72               VDD centred at y = 2.43 + 9.72 n, VSS
                                        4.86 um above
M9         1.6       19.44              VDD centred at x = 4.86 + 19.44 n, VSS
                                        9.72 um east
=========  ========  =================  =======================================

The M8 pitch puts a strap of each rail over the south strip and three
straps over the north strip, which feed the strip cells through M5. Over a
tile, every crossing of an M8 strap with one of the tile's M5 straps gets a V5
to V7 stack, about 100 for each rail and tile. Two ASAP7 rules set the via
arrays. V6 cuts need 45 nm between them, so the M5 to M8 stacks are generated
with a cut pitch of 78 nm, and V8 arrays are spread to a 114 nm pitch.

The block's 2% static drop is shared as 0.4% inside a tile and 1.6% in the
top. The mesh is fed from bumps of 16 um with the bumps of each rail about
40 um apart. Each bump sits on an M9 strap of its own rail, so each rail's
bumps fall on every second strap of that rail, 38.88 um apart along x, and in
rows 38.88 um apart along y, with the VSS array offset by half a pitch in
both directions. At the tiles' estimated 2.3 W/mm2, one bump serves
38.88 x 38.88 um, about 5 mA, which spreads over the two M9 and four M8 straps
of its rail in that square before it reaches the tile's straps. The static
drop is measured at sign-off with these bumps as the sources, and has not
been run at the placement stage.

Tile floorplan
==============

The tile's outline is derived under Die and tile row above. Its core holds
956 rows from y = 0.54 to 258.66 um. All 237 inputs enter at the north edge (the
window on M5 with the clock pin in the middle, the broadcast and test inputs
on M3), and the 15 outputs leave on M5 at the south edge
(``flow/mlse_tile/floorplan.tcl``). The trellis therefore runs from north to
south, and the cells are placed in six slice columns that span the full
height of the core.

Slice columns
-------------

The slice-placement script is ``flow/mlse_tile/regions.tcl``, which runs
after the scan flops are swapped in and writes ``2_4_regions.odb``, and
``flow/mlse_tile/columns.tcl``, which keeps the columns up to date in the
later stages. Each column is a region with a group of cells. A column first
takes its registers by name, then every gate in the fan-in of those
registers back to other registers or ports, unless the fan-in of another
column reaches that gate too. Everything else, shared gates included, goes
to the shared column. Each column gets its share of the width by cell area,
in whole steps of the 0.432 um grid. The figures below are those of the run
at commit 9605a37.

======  ================  ==================================================  =====  =====
Column  x (um)            Registers                                           Cells  Fill
======  ================  ==================================================  =====  =====
state0  0 to 7.776        path-metric, survivor and branch-metric registers   8,528  54.7%
                          of state 0 in every step (``pm_q``, ``surv_q``,
                          ``bm_q`` under ``g_state[0]``)
state1  7.776 to 15.552   the same for state 1                                8,627  55.0%
shared  15.552 to 19.872  window, reference, midpoint, control and valid      4,056  58.1%
                          registers, symbol delay line, read-out, output
                          register, clock gates
state2  19.872 to 27.648  the same for state 2                                8,576  54.9%
state3  27.648 to 35.424  the same for state 3                                8,528  55.0%
dfe     35.424 to 37.584  every DFE register (speculation, resolve chain,     2,630  57.7%
                          padding)
======  ================  ==================================================  =====  =====

A state's add-compare-select reads the four path metrics of the step before
and its own four branch metrics, and writes its own path metric and
survivor. Its column therefore holds its whole chain of steps one under the
other, and only the path metrics and survivors cross between columns, once a
step. The shared column stands in the middle, so that the delay line's
symbols and the reference levels reach every state column within two column
widths. The DFE needs only the window and the midpoints, and it is small, so
it takes the narrow column at the east edge.

The regions are of type INCLUSIVE. Global placement and the legalizer keep a
group's cells inside its region and every other cell out of it, and since
cells outside all groups could not leave the fenced area in global placement
(GPL-0305), every cell belongs to a column. Later stages add buffers (port
buffers, repair, the clock tree, hold), and ``settle_columns`` in
``columns.tcl`` puts each into the column its centre stands in, or into the
shared column while it has no place yet. It also moves any member that
overlaps its column's edge back inside, because the legalizer can't move a
cell that starts outside its own column. Placement, the clock tree, routing
and the post-route repair call it before they legalize.

Column check
------------

The specification requires every register for path metrics, survivors and
DFE speculation to lie in its column as the placement script set it,
checked on the routed database. ``flow/mlse_tile/check_final.tcl`` does this
on ``build/mlse_tile/final/6_final.odb`` (``make check-final``, part of
``make signoff``), and ``flow/mlse_tile/check_placed.tcl`` does the same on
the placed database in CI. Both call ``check_columns`` in
``flow/mlse_tile/check_layout.tcl``. For each column it reads the region
that ``regions.tcl`` stored in the database and requires every register
whose name matches the column to lie wholly inside it:

=================  ==================================================
Item               Registers
=================  ==================================================
``column_stateN``  ``pm_q``, ``surv_q`` and ``bm_q`` under
                   ``g_state[N]``, of every step and of the first
                   symbol
``column_dfe``     ``spec_q`` under ``u_dfe``
=================  ==================================================

An item passes only when at least one register matches and none lies
outside. A database without the region fails the item. The check does not
derive the columns again, it holds the routed registers to the boxes that
the placement script recorded.

On the routed tile of commit 9605a37, run with ``openroad``, every column
passed. The last run, ``make check-final`` on the final tile of
d5cf3b8 (the signed-off tile), printed the same five lines::

    PASS column_state0        523 registers inside, 0 outside
    PASS column_state1        523 registers inside, 0 outside
    PASS column_state2        523 registers inside, 0 outside
    PASS column_state3        523 registers inside, 0 outside
    PASS column_dfe           74 registers inside, 0 outside

A state's 523 registers are 109 path-metric bits (8 bits in 14 steps, less
the 3 that synthesis found constant in steps 0 and 1), 78 survivor bits and
336 branch-metric bits. The DFE's 74 are two for symbol 0 and eight for each
of symbols 1 to 9. To see the check fail, one path-metric register
(``u_trellis.g_step[7].u_acs.g_state[0].pm_q[3]``) was moved into the state1 column in
a copy of that database. The check then printed
``FAIL column_state0 522 registers inside, 1 outside`` and exited with 1.

Height of the columns
---------------------

The placed tile leaves its south tenth almost empty, while the routed tile
is most crowded in its north half. Spreading the cells over the full height
might seem to ease the congestion and shorten the clock's leaf nets. It does
neither, so the flow keeps its setting.

``flow/mlse_tile/height_bands.tcl`` measures the placed database in ten
bands of 25.8 um. Density is the cell area, taps included, over the band's
area. The last two columns count the signal nets that cross a band's north
edge, a floor of the vertical wiring there, and those among them that a
reference or midpoint register drives through buffers. The figures are
those of the placed tile of commit 9605a37, which is identical to the one
that the clean-checkout build of c733a28 placed:

===============  =======  ======  ======  ======  ======  ======  ======  ========  =========
Band (um)        Density  state0  state1  shared  state2  state3  dfe     Crossing  Reference
===============  =======  ======  ======  ======  ======  ======  ======  ========  =========
232.8 to 258.7   48.9%    55.3%   41.2%   73.8%   40.3%   42.4%   58.2%
207.0 to 232.8   65.3%    72.5%   61.6%   69.1%   63.9%   63.5%   56.1%   745       25
181.2 to 207.0   64.4%    72.9%   61.4%   68.0%   62.9%   60.6%   56.9%   928       329
155.4 to 181.2   65.5%    73.6%   63.6%   68.5%   62.7%   63.3%   56.1%   968       390
129.6 to 155.4   65.7%    72.9%   61.9%   72.8%   63.3%   63.1%   57.4%   870       394
103.8 to 129.6   64.9%    72.7%   62.8%   63.1%   63.6%   63.5%   58.4%   741       354
78.0 to 103.8    65.7%    71.7%   62.0%   66.4%   63.1%   63.3%   73.3%   695       326
52.2 to 78.0     60.3%    72.5%   64.2%   8.1%    64.6%   64.8%   75.4%   566       213
26.4 to 52.2     56.9%    63.5%   61.7%   22.0%   61.0%   55.8%   74.3%   387       0
0.5 to 26.4      6.1%     2.9%    1.1%    23.4%   1.9%    1.5%    32.6%   93        0
===============  =======  ======  ======  ======  ======  ======  ======  ========  =========

The empty south band comes from the placer's target density.
``flow/mlse_tile/place.tcl`` sets it to the fullest column plus 0.15, which
was 0.70 (the fullest column held 54.6% once the synthesis buffers were
removed), while the state columns are 55% full. The placer packs the state
columns to 60 to 74% in the bands from 52 to 233 um and has no reason to
spread them further, so a state column needs only about 85% of the height.
Where the rest is left depends on the pins. 237 of the 252 signal pins are
on the north edge, and the steps follow the window southwards from there,
with the path-metric registers of step 3 at y = 244 um and those of step 13
at 34 um. Nothing pulls the trellis further south than the read-out and the
15 output pins, so the spare rows collect at the south edge, where only the
output register, the read-out and the DFE's padding stand.

The congestion in the north half has another cause. Between 104 and 207 um,
700 to 970 nets cross each band edge, and up to 394 of them carry the
reference levels and midpoints down to the branch metrics and slicers of
the steps below. At 26 um only 93 cross. These nets stretch with the columns
rather than thin out.

The same database was placed once more with the target at the fullest column
plus 0.05 (0.60), using ``place.tcl`` of 9605a37 with only that line changed,
and its clock tree built with ``cts.tcl`` of 9605a37, both in a scratch
folder:

=============================================  ==============  ==============
Figure                                         Target 0.70     Target 0.60
=============================================  ==============  ==============
Density of the south band                      6.1%            56.1%
Density of the bands from 104 to 233 um        64.4 to 65.7%   57.0 to 58.0%
Nets across the edges at 155, 181 and 207 um   870, 968, 928   844, 1,009, 928
Wire length after legalization (HPWL)          246.9 mm        276.0 mm
Cells placed                                   41,147          41,377
Worst setup slack at SS, ideal clocks          -2.3 ps         -0.6 ps
Mean clock wire to a trellis register (CTS)    52.2 um         58.1 um
Legalization after the clock tree              passes          fails
=============================================  ==============  ==============

The rows fill evenly, but the nets across the north half stay as they were,
the wiring grows by 12%, and the clock tree's wire to each trellis register
grows by 11% rather than shrinking. With the target that close to the
columns' fill, the south end of the DFE column is 73% full against 33%
before, and the legalizer found no place there for a padding register once
the tree's buffers were in (``DPL-0017`` on ``u_dfe.pad_q[152]``). The
routed tile of 9605a37 has no global-routing overflow and no DRC
violations, so the crowding in the north half costs nothing that the flow
must fix. No change to the flow scripts is proposed, and the margin of 0.15
stays.

Tile supply and clock
---------------------

The tile's supply pins are its M5 straps (``flow/mlse_tile/pdn.tcl``), 0.216 um
wide: VDD every 5.376 um from x = 2.700 um, VSS 2.688 um east of each, and
one more VSS strap at each side (x = 0.684 and 36.876 um). Without the side
straps the last VSS strap stood 5.3 um from each edge and fed the rail ends
from one side only, which dropped 0.452% on VSS at the east edge of the
second routed tile. With them the third routed tile drops 0.330% (VDD) and
0.232% (VSS) at SS, against its 0.4% (third pass record).

The clock tree is the builder's, with leaves of at most 16 sinks within
20 um and a buffer every 50 um of its own legs (``flow/mlse_tile/cts.tcl``).
The builder does not always keep to that diameter. Once it left a leaf of
16 midpoint registers along 163 um of one column and two second-level
buffers at the north end of loads reaching 160 um south (100 ps of slew at
TT). So after the tree, a buffer above the leaves moves to the middle of its
loads when it stands more than 30 um from it, and a leaf taller than 60 um is
cut into groups of at most 40 um, each with a copy of its buffer on the same
input net.
Every register of the tile is a port register in functional mode, because
the broadcast inputs reach them all, so the whole tree must lie within 45 ps
of its mean at every corner. Long-wire buffers added after the tree sit on
single legs and make their leaves late, so no repair touches a clock net
once the tree is built. The third routed tile's registers lie within
34.9 ps of their mean at SS, with 51.6 ps of clock-pin slew at TT.
