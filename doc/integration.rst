Integration notes
=================

Rowanberry-MLSE is the symbol detector of one 106.25-GBd PAM4 receive lane.
Every 903.5 ps cycle of ``core_clk`` it takes 96 equalized symbols from the
feed-forward equalizer to its north and gives 96 Gray-coded decisions to the
FEC decoder to its south, 21 cycles later at the built look-ahead depth of 4.
A 392-bit transmit bus from the host-side FEC encoder crosses it from west to
east in two cycles, and an APB3 slave on ``pclk`` controls it from the east.
The chip places the block eight times, once per receive lane.

The block is hardened on ASAP7 as ``mlse_top``, a control top with sixteen
hardened ``mlse_tile`` macros in one row. The chip integrator places
``mlse_top`` only. The tile's views are handed over as well, for the top's
own GDS, LVS and flat timing. The tile is signed off and the top is not, so
the design is not signed off: what is open is listed at the end, with its
figures.

Views
-----

``make views`` writes the views of both levels into ``build/handoff/<level>/``
from the final routed databases and then reads every view back
(`How the views are checked`_). ``make views-tile`` and ``make views-top``
write one level without the check, and ``make check-views`` checks what is
there. The inputs default to ``build/mlse_tile/final``,
``build/mlse_top/final`` and ``build/mlse_tile/views`` and can be pointed at
saved copies with ``HANDOFF_TILE_FINAL``, ``HANDOFF_TOP_FINAL``,
``HANDOFF_TILE_VIEWS`` and ``HANDOFF_OUT``. The scripts are
``flow/handoff.mk``, ``flow/common/handoff_views.tcl`` and the clock-only
constraints ``flow/mlse_tile/handoff.sdc`` and ``flow/mlse_top/handoff.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 36

   * - File
     - View
     - Corner, mode
     - Made from
   * - ``<level>.gds``
     - layout, with every cell's layout merged
     - all
     - the final GDS, the top's with the tile's in it
   * - ``<level>.lef``
     - abstract
     - all
     - the final database
   * - ``<level>_ss.lib``
     - timing model
     - SS, 0.63 V, 100 C
     - database, SPEF, SS libraries only
   * - ``<level>_ff.lib``
     - timing model
     - FF, 0.77 V, 0 C
     - database, SPEF, FF libraries only
   * - ``<level>.v``
     - netlist, without fill and tap cells
     - all
     - the final netlist
   * - ``<level>_ss.spef``, ``<level>_ff.spef``
     - parasitics
     - SS, FF
     - the final extraction
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints as written
     - each mode
     - ``constraints/``
   * - ``<level>.func.routed.sdc``, ``<level>.shift.routed.sdc``
     - constraints as applied to the routed block
     - each mode, SS and FF
     - the SDC read on the routed database

ASAP7 has one set of extraction rules, so the SS and FF parasitics are the
same extraction under two names. Each timing model is written in its own
OpenROAD session with one corner loaded, because with both corners loaded the
fast model takes the slow clock-to-output (890 ps in place of 560 ps on
``dec_data[0]`` of the final top of 144d143). The models are written from
the clocks alone, with no driving cell or load, because
``write_timing_model`` would count the clock port's driving cell into every
arc. The chip applies its own drivers and loads.

Every setup and hold constraint of a model carries the block's own 5% OCV at
its corner. OpenSTA derates a model's check arcs only with ``-cell_check``,
so the share is written into them: after the model is written, the margin of
each input is timed once without and once with the block's derates, per data
edge, and the difference is added to the constraint
(``flow/common/model_ocv.tcl``). The delay arcs are cell delays, which a
chip's ``set_timing_derate -early`` and ``-late`` reach, so they are written
without derate. The clock tree paths are not reached, so their bounds are
written from the insertion delays with the block's derates, early for the
smallest and late for the largest. The chip therefore derates the block's
instance as it derates its own cells (5% for the block's share) and sets no
``-cell_check`` derate on it. ``make views`` holds each model, timed this
way, to the block's netlist timed with its own derates.

The models are post-processed in three places. The clock insertion delays
that ``write_timing_model`` gives leave the tiles' own trees out of the
largest one (on the final top of 144d143 at SS, 511.7 ps for the rising
edge of ``core_clk``, below the smallest of 703.2 ps, against 812.1 ps with
them), so both bounds of each clock's ``min_clock_tree_path`` and
``max_clock_tree_path`` are written again from
``report_clock_latency -include_internal_latency``. The supply pins, which
the tool writes as inputs, are written as ``pg_pin`` groups with a
``voltage_map`` at the library's voltage. The check arcs get the block's OCV, as
above.

The constraints in ``constraints/`` count every port budget from the mean
clock arrival at the block's port registers, through ``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``, which the files source. Before the clock tree is
built that is the ideal clock edge. Once the flow marks the tree as built,
it is the register whose arrival is nearest the mean at every corner, given
as ``-reference_pin``. The routed SDC files have that choice made, and need
no other file. In the views of the present build (the tile of c2d1c5a and
the top of 9b156a3 on it):

.. list-table::
   :header-rows: 1
   :widths: 10 14 52 12 12

   * - Level
     - Clock
     - Reference pin
     - SS (ps)
     - FF (ps)
   * - top
     - core_clk
     - ``input_data[601]$_DFF_P_/CLK``, both modes
     - 775.6
     - 516.5
   * - top
     - pclk
     - ``u_apb_slave.prdata[23]$_SDFFCE_PP0P_/CLK``, both modes
     - 163.4
     - 99.4
   * - tile
     - core_clk
     - ``u_trellis.g_step[9].u_acs.g_state[3].g_survivor.surv_q[8]$_DFF_P_/CLK``, func
     - 320.2
     - 194.1
   * - tile
     - core_clk
     - ``ref_q[93]$_DFFE_PP_/CLK``, shift
     - 308.6
     - 186.7

Both routed SDC files of the top were read with OpenSTA on the netlist and
SPEF of the final top of 144d143, with the tile's models of the same
corner, and the worst slacks were compared with the top's ``signoff`` run on
the same database:

======  ======  ===================  ===================
Mode    Corner  Setup (ps), routed   Hold (ps), routed
                SDC / ``signoff``    SDC / ``signoff``
======  ======  ===================  ===================
func    SS      +4.6 / +4.6          +8.5 / +8.5
func    FF      +220.9 / +220.0      +2.3 / +2.3
shift   SS      +99.3 / +99.3        +8.5 / +8.5
shift   FF      +439.6 / +439.6      +2.3 / +2.3
======  ======  ===================  ===================

The one difference is functional setup at FF, on the path from
``sym_valid`` to ``input_valid``. The routed SDC of that top counted that
budget from ``previous_data[671]$_DFF_P_/CLK`` (757.5 ps at SS, 507.5 ps at
FF) at every corner, while ``signoff``
chooses the reference register in each corner's own session. At FF it took
``u_monitor.symbol_line[311]$_DFF_P_/CLK``, whose latest clock arrives
0.9 ps later. At SS it took ``u_broadcast_east.ref_level[65]$_DFF_P_/CLK``,
but no worst path at SS starts or ends at a port.

The views that these notes quote are those of the present build: the tile
of c2d1c5a (tile scripts of 90c1fe8, with VDD edge straps) and the final top
of 9b156a3 built on it, written by ``make views`` in ``make signoff``'s
order and read back (60 of 60 items pass). The tables of insertion delays
and of the model's arcs at the ports are read from these views by
``flow/common/view_ranges.py``. Other figures name their run.

Outline and pins
----------------

The block is 717.984 x 288.36 um, origin at its south-west corner, and is
placed in R0: symbols enter on the north edge, decisions leave on the south
edge, and the pass-through runs west to east. Mirroring would reverse the
symbol order along the edges or swap the neighbours, so no other orientation
is supported. Every pin touches the outline and is 0.24 um deep. The figures
below are pin centres, from the LEF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``sym_data[671:0]``
     - north
     - M5
     - x = 9.084 (bit 0) to 706.716 (bit 671), 42 bits over each tile's 37.584 um
   * - ``sym_valid``
     - north
     - M5
     - x = 4.332
   * - ``dec_data[191:0]``
     - south
     - M5
     - x = 10.188 (bit 0) to 705.612 (bit 191), 12 bits under each tile
   * - ``dec_valid``
     - south
     - M5
     - x = 4.332
   * - ``txb_in[391:0]``
     - west
     - M6
     - y = 10.064 (bit 0) to 268.560 (bit 391), about 0.66 apart
   * - ``txb_out[391:0]``
     - east
     - M6
     - level with ``txb_in`` of the same bit
   * - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``
     - east
     - M4
     - y = 285.132, 284.172, 283.212, 282.252
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[0:11]``, ``pwdata[0:31]``
     - east
     - M4
     - y = 281.292 down to 237.132, 0.96 apart in that order
   * - ``prdata[0:31]``, ``pready``, ``pslverr``
     - east
     - M4
     - y = 236.172 down to 204.492
   * - ``scan_en``, ``test_mode``, ``scan_in[0:35]``, ``scan_out[0:35]``
     - east
     - M4
     - y = 203.532 down to 133.452

The supply pins are the straps of the top's mesh, 1.6 um wide:

=====  =====  ===========  =================================================
Net    Layer  Straps       Centres (um)
=====  =====  ===========  =================================================
VDD    M8     29           y = 6.76 + 9.72 n, across the whole width
VSS    M8     30           y = 1.90 + 9.72 n, across the whole width
VDD    M9     37           x = 13.78 + 19.44 n, y = 5.96 to 279.72
VSS    M9     37           x = 4.06 + 19.44 n, y = 1.10 to 284.58
=====  =====  ===========  =================================================

Blockages and routing over the block
------------------------------------

The top routes signals on M1 to M7 and its supply on M8 and M9, so the LEF
blocks every metal from M1 to M9, and the implant layers, over the whole
outline. The chip routes no signal across the block, and only the bumps
above M9 land on it. Inside the block the tiles are blocked on M1 to M5 and the top
routes over them on M6 and M7.

The block's rows reach its east and west edges and stop one row (0.27 um)
short of its north and south edges. The suggested keep-out is the one that the top
keeps around its own tiles: 0.54 um east and west, 1.08 um north and south,
which leaves room for the vias onto the edge pins.

Supply
------

The chip feeds VDD and VSS through bumps of 16 um on the M9 straps. Each
rail has a bump on every second M9 strap of its own, in rows 38.88 um apart:
VDD at x = 13.78 + 38.88 i and y = 19.44 + 38.88 j (19 by 7, 133 bumps), VSS
at x = 23.50 + 38.88 i and y = 38.88 + 38.88 j (18 by 7, 126 bumps).
``signoff/mlse_top.bumps.toml`` lists them, nine source points along the
strap for each bump, as ``flow/mlse_top/bumps.tcl`` writes them from the
supply grid. The static drop at sign-off is measured with these sources.

The block's 2% static drop is shared out as 0.4% inside a tile and 1.6% in
the top, measured from the bumps. The chip's own drop to the bumps is outside
that budget. The sign-off configurations judge power and drop at steady
trellis operation, the detector after every core reset and on any channel
whose count stays above ``THRESH_LO``, with a valid window in every cycle.
``signoff/NAME.handover.toml`` and ``NAME.dfe.toml`` give the other modes
(``make power-modes``). By detector mode, at TT (0.7 V) and 903.5 ps:

==========================  ========  ===================  ========  ===================  ===========
Mode                        Tile      Tile drop,           Top's     Top drop, VDD / VSS  Block
                                      VDD / VSS            cells     (own analysis)
==========================  ========  ===================  ========  ===================  ===========
Steady trellis operation    29.89 mW  0.234% / 0.211%      37.3 mW   1.050% / 0.801%      515.5 mW
Handover workload           18.70 mW  0.180% / 0.173%      36.8 mW   1.004% / 0.576%      336.0 mW
DFE alone                   5.61 mW   0.175% / 0.173%      36.7 mW   0.963% / 0.503%      126.5 mW
==========================  ========  ===================  ========  ===================  ===========

The tile's figures are its ``signoff`` run at c2d1c5a (steady trellis
operation) and ``signoff --only power,ir`` with the other two
configurations on the same tile, which has a VDD strap on M5 1.212 um
from each side. Without those straps the tile dropped 0.461% on VDD with
the DFE alone, at the root buffer of a DFE clock gate's tree 2 um east of
the last VDD strap, where the rails were fed from one side only. The
tile's worst nodes are clock buffers, whose current does not follow the
tile's total power.

The top's columns are the top of 9b156a3 on that tile. Its own cells' power
is the top's ``signoff`` run of each mode; the block's is that run's total
at steady trellis operation (37.3 mW of the top's cells and 478.2 mW of the
tiles) and the top's own cells plus sixteen tiles in the other two, since
the top's runs of those modes count no current in the tiles. The top's drop
is the project's own analysis with each tile's current drawn along its
straps (``flow/mlse_top/ir_check.tcl`` through ``make ir-check``, ideal
bumps). The sign-off tool's own figure for the top's drop is still open
(`Open items`_).

Clocks
------

``core_clk`` and ``pclk`` enter on the east edge, 3.2 and 5.1 um below the
north-east corner, where the core clock's trunk along the north strip starts.
They are asynchronous in functional mode and come from one 100 MHz source in
shift mode. ``pclk`` may stop between transfers while neither reset is low.
The insertion delay from the pin to the registers, with the tiles' own
trees and the block's derates (early for the smallest, late for the
largest), is the clock tree path of each model (present build):

==========  ======  ====================  ====================
Clock       Edge    SS (ps)               FF (ps)
==========  ======  ====================  ====================
core_clk    rise    682.4 to 861.5        459.2 to 574.0
core_clk    fall    731.3 to 906.2        485.7 to 627.6
pclk        rise    113.1 to 144.4        76.2 to 97.8
pclk        fall    118.2 to 151.3        79.6 to 104.4
==========  ======  ====================  ====================

The project's own clock report of the same top, with the 5% derates, puts
the latest rising edge at SS at 790.4 to 857.5 ps at the top's registers
and 851.2 to 875.2 ps at the tiles' registers (the tile's pin plus its
largest clock tree path), and the earliest at FF at 468.8 to 514.5 ps and
464.1 to 474.3 ps (``flow/common/clock_report.tcl``).

The chip's clock tree must treat ``core_clk`` and ``pclk`` of each block as
sinks with these insertion delays, so that the block's port registers see
the edge together with the neighbours' registers. The port budgets below
assume it. Time the block with propagated clocks: with an ideal clock,
OpenSTA takes the clock tree path back out of the model's arcs, the largest
from a launch and the smallest from a capture, and the result is off by up
to the spread, 179.1 ps on the rising and 174.9 ps on the falling edge at
SS.

Timing at the ports
-------------------

The neighbours must meet these budgets, counted from the mean clock arrival
at the block's port registers (Interface, Top ports). The neighbours drive
every input with a ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.

======================================  ====  ========  ===============  ===============
Ports                                   Dir   Clock     Max delay (ps)   Min delay (ps)
======================================  ====  ========  ===============  ===============
``sym_data``, ``sym_valid``             in    core_clk  360              0
``dec_data``, ``dec_valid``             out   core_clk  405              0
``txb_in``                              in    core_clk  450              0
``txb_out``                             out   core_clk  450              0
APB inputs and outputs                  both  pclk      5,000            0
``scan_in``, ``scan_out`` (shift)       both  see Scan  3,000            0
======================================  ====  ========  ===============  ===============

``core_rst_n`` and ``presetn`` are asynchronous. The block bounds their wire
to the first synchronizer stage by 903.5 ps and does not check hold on them.
In functional mode ``scan_en`` and ``test_mode`` are held at 0, and in shift
mode at 1.

The models give the same paths against the clock at the block's pin, with
the block's own tree inside (the checks and clock-to-output of the model,
ranges over each group and both edges, clock-to-output at 4 fF, as
``flow/common/view_ranges.py`` reads them from the views of the present
build; the checks carry the block's OCV):

=================================  ===========================  ===========================
Ports                              SS (ps)                      FF (ps)
=================================  ===========================  ===========================
``sym_data``, ``sym_valid``        setup -545.0 to -322.5,      setup -376.9 to -223.6,
                                   hold 482.1 to 677.4          hold 330.7 to 462.4
``txb_in``                         setup -555.4 to -473.7,      setup -371.0 to -345.7,
                                   hold 623.6 to 689.4          hold 428.9 to 457.0
APB inputs (``pclk``)              setup 148.4 to 653.4,        setup 45.2 to 319.2,
                                   hold -197.8 to 72.3          hold -86.0 to 62.3
``dec_data``, ``dec_valid``        853.9 to 934.6               558.6 to 602.8
``txb_out``                        873.3 to 904.7               562.1 to 579.4
APB outputs (``pclk``)             253.4 to 411.2               152.2 to 222.3
=================================  ===========================  ===========================

Three things about the models are easy to miss:

* A model has one clock-to-output table, from the latest path. The earliest
  path to an output is up to 31.4 ps earlier at SS and 20.0 ps at FF
  (``scan_out[0]``), and on the APB outputs 18.7 ps at SS and 11.6 ps at
  FF (``pslverr``), as the read-back check of the views measures it on the
  present build, both sides with the derates. A hold check at the receiving neighbour on the
  model is optimistic by that much, so the FEC decoder's and the APB
  master's hold must keep 25 ps of margin at FF, or be signed off flat with
  the netlist and SPEF.
* The models are written without case analysis, so the arcs of a port are the
  worse of its functional and its scan paths. ``scan_en`` needs 3.67 ns of
  setup at SS with the block's OCV, which only shift mode asks for. Set ``scan_en`` and
  ``test_mode`` to 0 in the chip's functional analysis, as the block's own
  SDC does.
* Paths from ``test_mode`` to ``pready`` and ``pslverr`` are combinational
  in the models. ``test_mode`` is static.

Resets
------

Each clock domain has its own reset, asynchronous and active low, which is
synchronized in its own domain by two flip-flops and reaches the other
domain through a synchronizer of that domain (Specification, APB, clock
domains and resets). Both clocks must run while a reset is low.

#. Start both clocks, with ``scan_en`` and ``test_mode`` at 0.
#. Hold ``core_rst_n`` and ``presetn`` low for at least 40 ns each, that is
   four ``pclk`` cycles or 45 ``core_clk`` cycles. The two may be released in
   either order.
#. The core reset acts on the top's registers four ``core_clk`` cycles after
   ``core_rst_n`` falls and ends four cycles after it rises. ``dec_valid``
   is 0 while it acts, and decisions are defined again 21 cycles after it
   ends. The pass-through keeps running through a core reset.
#. Wait 8 ``pclk`` cycles after the later of the two resets ends before the
   first access to a core register. An earlier one may end with ``pslverr``
   1 and no effect. ``ID`` answers at any time outside a ``pclk`` reset.

A reset of one domain alone leaves the other running. A transfer that a
``pclk`` reset interrupts waits with ``pready`` low and completes once the
reset has ended, and a core-register access that meets a core reset ends with
``pslverr`` 1 and leaves no effect beyond the reset. No write is lost or
repeated (Specification, APB, clock domains and resets).

Registers
---------

The APB register map, reset values and the outcome of requests that meet
are in Interface, APB registers and Requests that meet. Addresses are byte
offsets in a 4 KB window on ``paddr[11:0]``. Every register but ``ID`` is in
the core domain and is reached through the handshake, with the wait states
given in Specification, APB, clock domains and resets.

Detector handover
-----------------

After reset the block decides with the trellis, with ``CTRL`` at
0x00000004: automatic mode, with the LMS tap estimate on. Software sets
``C0`` and the automatic mode's settings (``MARGIN``, ``WINDOW``,
``THRESH_LO``, ``THRESH_HI``). The LMS finds the tap only from a nearby
``C1`` (Specification, Monitor), so software also writes ``C1`` near the tap
when the tap's magnitude can exceed about ``C0`` / 3. The mode controller then
moves to the DFE when a window's margin count is at or below ``THRESH_LO``,
and back when it is at or above ``THRESH_HI``. The automatic mode suits only
channels on which the DFE decides, ``2|c1| < c0`` (Specification, Mode
controller). On a channel with a larger tap, software forces the trellis.

To force a detector, software:

#. writes ``CTRL.MODE`` as 1 for the trellis or 2 for the DFE, keeping
   ``LMS_EN``,
#. reads ``STATUS`` until bit 1 (handover busy) is 0 and bit 0 (``sel_dfe``)
   names the wanted detector,
#. reads ``HANDOVERS`` and finds the count of that direction one higher.

A handover starts at the end of the cycle in which the wanted detector first
differs from the one in use, runs both detectors for 64 cycles, switches all
sixteen tiles in one cycle and stops the old detector's clocks one cycle
later, about 59 ns in all, so a ``STATUS`` read right after the write may
find it busy or already done. The output shows no gap or repeat and keeps its latency. A
mode written during a handover is acted on after it ends. Writing
``CTRL.MODE`` as 0 returns to automatic mode, in which ``STATUS`` bit 4
gives the automatic target. Writes of ``C0`` and ``C1`` are allowed at any
time and reach both detectors.

Scan
----

The block has 36 scan chains, all of scan flip-flops with an inverted output,
so a chain of an odd length gives its input back inverted. Shift mode holds
``scan_en`` and ``test_mode`` at 1, which opens every clock gate and holds
the synchronized resets inactive, and clocks both ``core_clk`` and ``pclk``
at 100 MHz from one source. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. The longest chain needs 1,760 shift cycles, 17.6 us at
100 MHz.

=============  ========  =======  ==============================================
Chain          Clock     Flops    Contents
=============  ========  =======  ==============================================
0, 1           core_clk  1,218    top's core flops, stitched by location
2              core_clk  1,219    top's core flops, with the core reset
                                  synchronizer, output inverted
3              pclk      69       APB slave, output inverted
4 + 2k         core_clk  1,760    tile ``k`` (0 to 15), west half
5 + 2k         core_clk  1,760    tile ``k``, east half
=============  ========  =======  ==============================================

The lengths are from the scan reports of the tile of d5cf3b8 and the top
of 144d143 (``build/mlse_top/reports/scan_chains.rpt``,
``build/mlse_tile/reports/scan_chains.rpt``), the same as on the passes
before, and the tile chains' ports were traced in the hand-off netlist of
the second pass. The shift through all 36 chains (60,044 flops, 2,016 shift
cycles, ``tests/scan/run.sh``) passed on the netlists of the final top of
144d143 and the tile of d5cf3b8 (1,330 s), as it did on the final tops of
ff19436, 1a8e55e, b68ee2c, 6ef179c and 740722e.

Eight lanes
-----------

No edge of the block may abut anything. Every pin touches the outline, so
two lanes side by side would join ``txb_out`` of one to ``txb_in`` of the
next on M6 at the same heights, and two lanes stacked would join the
decisions of one to the symbols of the next on M5.

Side by side, the channel between two lanes carries the east edge of one
(159 control and scan pins on M4 and 392 ``txb_out`` bits on M6) and the
``txb_in`` bits of the next, about 950 wires that must turn north or south.
On the vertical layers M3, M5 and M7 that is about 30 um of channel at half
use. Stacked, each lane keeps its equalizer to the north and its decoder to
the south, so the lanes are separated by those blocks, and the east edges
line up for one column of clock, reset, APB and scan wiring.

The lanes share the chip's VDD and VSS through their own bumps. To keep one
bump grid for all eight, place the lanes on a pitch that is a multiple of
38.88 um in the direction they repeat (for example 777.6 um side by side,
a 59.6 um channel, or the stacked pitch of lane, equalizer and decoder
rounded up to 38.88 um). The mesh then also continues, at 19.44 um for M9
and 9.72 um for M8, across the gaps. Each lane's clocks are balanced to its
own insertion delay, and each lane is reset and programmed on its own.

How the views are checked
-------------------------

``flow/common/check_views.sh`` reads every view back in sessions of its own
and holds it to the layout, with ``flow/common/check_views.tcl`` and
``flow/common/check_gds.py``:

* LEF: the size against the die, every signal pin's layer and rectangle
  against the database's pin and on the outline, the pin names and
  directions against the RTL's port list (``rtl/<level>.sv`` with the
  package's parameters), the supply pins against the database's straps
  (M5 in the tile, M8 and M9 in the top), and a blockage over the whole
  outline on every metal that the database uses, with every cut layer
  between two blocked metals.
* Liberty and netlist: pins and directions against the RTL, and the supply
  pins as ``pg_pin``. Both SPEF files: every net with a driver and a load
  is annotated.
* Timing, at SS and at FF: OpenSTA times the level's netlist with its SPEF
  (and, for the top, the tile's models of the same corner) and then the
  model alone in a wrapper, with the same clocks, a 0 ps input and output
  delay on every port against each clock in turn and 4 fF on the outputs.
  Every setup and hold check, every latest clock-to-output and the clock
  insertion delays must agree within 5 ps, and a figure on one side only
  fails.
* SDC: each routed SDC, read on the netlist and SPEF, with no error or
  warning.
* GDS: one top cell of the level's name, the LEF's outline, no empty cell,
  as many tiles as the netlist and the metals that the LEF blocks.

The 5 ps follow from how the model is built. The checks are copied from the
netlist and agree to within 0.6 ps (the setup of ``test_mode`` on the top
at SS). The clock-to-output table is the output driver's own table, shifted
by the path's delay and indexed by the outside load alone, so it leaves out
the driver's delay into its own wire inside the block: the model reads up
to 2.5 ps early at SS and 2.0 ps at FF on the top, 1.3 ps on the tile
(final top of 144d143, tile d5cf3b8). 5 ps keeps that inside the budget
with room for a longer output wire, and is below the 8 ps hold
uncertainty. The check fails on bad views, as recorded in the run record
Hand-off views.

Open items
----------

The tile of the present build (c2d1c5a, with the VDD edge straps) ends
``SIGNOFF PASS`` in ``make signoff``: setup +23.8 ps at SS, hold +14.1 ps
at SS and +3.4 ps at FF, port-register skew 35.3 ps, clock-pin slew
37.2 ps at TT, static drop 0.234% at 29.89 mW, and under 0.4% in every
detector mode. The top of the present build (9b156a3 on that tile) meets
setup at every corner in both modes (+10.0 ps at SS), hold at every corner
(+6.9 ps at SS, +3.4 ps at FF), port-register skew (30.7 ps at FF) and the
clock-pin slew (45.2 ps at TT), the electrical limits (worst slew 291.1 ps
at SS), DRC (0 violations), LVS and routing, and flat timing with all
sixteen tiles passes, the slew inside the tiles included. It is not
signed off on these items:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Figure
     - What it means for integration
   * - Static drop, top
     - 5.54% (VDD) and 5.70% (VSS) at the tiles' nodes against 1.6%, at
       steady trellis operation
     - The sign-off tool puts each tile's current at its centre line. The
       project's own analysis with the current along the straps reads
       1.050% and 0.801% (TT power, ideal bumps), and at most 1.004% in
       the other modes (Supply), which the open item lists as the
       stand-in. With the tile's 0.234% the block stays inside its 2%.
   * - Release bars
     - release 1.0 (0063716): tile: control-logic mutants by its own bench
       (11 of 20, against 14); top: the drop item and the tile's release
     - Nothing may be open at a release. The tile's item is a test to
       write, which says nothing of the layout.

``make views`` on the final files of the present build passes every item
of the check (60 of 60), with the block's OCV in the models. The chip-level
items above (clock balancing to the insertion delays, hold margin on the
model's outputs, the lanes' pitch) have not been tried at chip level.

The top's setup margin at SS is 10.0 ps (``u_mode_ctrl.auto_dfe``) and its
hold margin at FF 3.4 ps (``u_monitor.c1_acc[1]``, a scan input), as the
sign-off run reads them on the extracted layout. Both are margins beyond
the constraints' 27 ps setup and 8 ps hold uncertainty.

The tile's routed shift SDC counts its port budgets from
``ref_q[93]$_DFFE_PP_/CLK``, which the clock reaches 11.6 ps before the
functional reference (308.6 against 320.2 ps at SS, tile of c2d1c5a). Read
with that SDC on the tile's netlist and SPEF in OpenSTA, shift-mode hold
at SS is +6.6 ps at ``win_data_q[43]/D``, where the tile's ``signoff``
run, which chooses its own reference register, reads +14.1 ps. It meets,
with less margin than the sign-off run shows; on the release's tile the
two references were 22 ps apart and the margin +0.01 ps.
