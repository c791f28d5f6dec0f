Rowanberry-MLSE specification
=============================

Rowanberry-MLSE decides the PAM4 symbols of one 106.25-GBd receive lane. In
every cycle of ``core_clk`` (903.5 ps, the line rate divided by 96) it takes
96 equalized symbols and gives their 96 Gray-coded decisions
``17 + LOOKAHEAD`` cycles later, 21 at the look-ahead depth of 4 at which the
RTL is frozen.
Sixteen identical tiles (``mlse_tile``) decide six symbols each, side by side,
with a 4-state sequence detector. A one-tap DFE in every tile serves as the
low-power fallback. The control top (``mlse_top``) splits the bus into
windows, collects the decisions, estimates the channel tap, picks the detector
and carries the transmit pass-through bus. Both levels are hardened on ASAP7.

This document fixes every rule that the reference model (``model/``), the RTL
and the testbench share. Ports and registers are listed in
:doc:`interface`. The floorplan and the budgets are derived at the end.

Symbols, levels and references
------------------------------

A symbol ``x`` is a 7-bit two's complement sample, -64 to 63. Symbol ``i`` of
a cycle (``i = 0`` is the earliest) is ``sym_data[7i+6:7i]``, and its decision
is ``dec_data[2i+1:2i]``.

A decision is a level index from 0 to 3, standing for the PAM4 levels
``L = -3, -1, +1, +3``. Only the ports carry Gray code:

==========  ===========  =========
Index       Level L      Gray code
==========  ===========  =========
0           -3           00
1           -1           01
2           +1           11
3           +3           10
==========  ===========  =========

The channel is modelled with a main cursor ``c0`` and one post-cursor tap
``c1``. The reference level for current level ``a`` and previous level ``b``
is

.. code-block:: text

   r[a][b] = sat8(c0 * L(a) + c1 * L(b))

where ``sat8`` clips to -128 ... 127. ``c0`` is an unsigned 6-bit register
(0 to 63, reset 16) and ``c1`` is the integer part of the tap estimate, a
signed value from -32 to 31 (see `Monitor`_). The 16 levels travel as one
128-bit bus with ``r[a][b]`` at bits ``8(4a+b)+7 : 8(4a+b)``.

Tile function
-------------

Window
~~~~~~

Tile ``k`` (0 to 15) decides symbols ``6k`` to ``6k+5`` of each cycle. Its
window holds ``N = 10 + LOOKAHEAD`` symbols, indexed ``j = 0 .. N-1``, which
are the absolute symbols ``s = 6k - 4 + j`` of the cycle. Window symbols 0 to 3
are the warm-up, 4 to 9 the decided symbols, and the rest the look-ahead.
An absolute index ``s < 0`` is symbol ``96 + s`` of the cycle before, and an
index ``s >= 96`` is symbol ``s - 96`` of the cycle after. Tiles therefore
never exchange decisions. At depths 4 to 6 only tile 0 reaches back and only
tile 15 forward. At depth 7 or 8 tile 14 also reaches forward.

For example, at depth 4 tile 15 sees symbols 86 to 95 of cycle ``t`` and
symbols 0 to 3 of cycle ``t+1``, and tile 0 sees symbols 92 to 95 of cycle
``t-1`` and 0 to 9 of cycle ``t``.

Branch metrics
~~~~~~~~~~~~~~

For a symbol ``x`` (sign-extended) the 16 branch metrics are

.. code-block:: text

   BM(x, a, b) = min(|x - r[a][b]|, 63)

The difference needs 9 bits (-191 ... 191), and the metric is 6 bits unsigned.

Trellis
~~~~~~~

The state is the previous symbol's level index. Four 8-bit path metrics
``PM[0..3]`` start at zero before window symbol 0. Step ``j`` processes window
symbol ``w[j]`` and, for each new state ``a``, forms four candidates

.. code-block:: text

   cand[b] = (PM[b] + BM(w[j], a, b)) mod 256        b = 0 .. 3

Candidate ``c`` precedes ``d`` when ``(c - d) mod 256`` is 128 or more.
New state ``a`` keeps the first candidate in the order ``b = 0, 1, 2, 3`` that
no later candidate strictly precedes, so ties go to the lower ``b``. Because
every metric after a step lies within 63 of the smallest (a branch metric is at
most 63), all candidates lie within 126 of each other and the modulo comparison
is an exact ordering. A tournament (0 against 1, 2 against 3, then the two
winners, lower index on a tie) gives the same winner ``b*``, and the RTL may use
either form.

``PM'[a] = cand[b*]``. Survivors use register exchange: the survivor of new
state ``a`` is the survivor of ``b*``, and when ``j`` is a decided position
(4 to 9) the level ``a`` is appended as the decision for symbol ``j``. A
survivor therefore holds at most six decisions (12 bits). After step ``N-1``
the state with the smallest metric (the same modulo ordering, lower state on a
tie) gives the six decisions.

DFE
~~~

The DFE uses window symbols 0 to 9 only. For each symbol and each possible
previous level ``b`` it gives a speculative decision

.. code-block:: text

   D(x, b) = [2x > r[0][b] + r[1][b]] + [2x > r[1][b] + r[2][b]] + [2x > r[2][b] + r[3][b]]

The thresholds are the midpoints of adjacent reference levels. They are kept at
twice the scale, so no rounding happens, and a sample exactly on a midpoint
goes to the lower level. The sums need 9 bits and the comparison 10.

The resolve chain picks the real decision from the previous one:
``d[0] = D(w[0], 1)``, so the chain starts as if the symbol before the window
were -1, and ``d[j] = D(w[j], d[j-1])`` for ``j = 1 .. 9``. Decisions
``d[4..9]`` are the DFE's output.

Tile pipeline
~~~~~~~~~~~~~

Cycle ``t`` is the cycle in which a symbol is on ``sym_data``. A register "in
cycle c" holds what it took at the end of cycle ``c-1``. The tile's window
register holds cycle ``t``'s window in cycle ``t+3``.

=================  ====================================================  ==============
Held in cycle      Register                                              Clock
=================  ====================================================  ==============
t+3                window register (the tile's port register)            free
t+4                branch metrics of ``w[0]``; symbols ``w[1..N-1]``     trellis
t+5+j              path metrics and survivors after step ``j``;          trellis
                   branch metrics of ``w[j+1]``; symbols still to come
t+5+N              best state's six decisions (read-out)                 trellis
t+4                DFE speculative decisions ``D(w[j], b)``, j = 0..9    DFE
t+5                resolve chain, ``d[0..4]`` and speculation of 5..9    DFE
t+6 .. t+5+N       ``d[4..9]``, then padding to the read-out             DFE
t+6+N              tile output register, by ``sel_dfe``                  free
=================  ====================================================  ==============

The branch metrics of ``w[j]`` are computed in cycle ``t+3+j`` and the DFE's
speculative decisions in cycle ``t+3``, each from the tile's reference
register as it stands in that cycle. A reference load therefore takes effect
per stage: a window that is in flight when the reference register changes uses
the old levels for its earlier steps and the new ones for the rest. The model
follows the same rule.

The output register in cycle ``t+6+N`` takes the DFE's decisions when the
tile's ``sel_dfe`` port register is 1 in cycle ``t+5+N``, and the trellis's
otherwise, Gray-coded. ``out_dec[2i+1:2i]`` is the decision of window symbol
``4+i``, which is absolute symbol ``6k+i``. ``out_valid`` is ``win_valid``
delayed to match.

Tile clocks and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input port is registered in the tile. The window, reference, port,
valid and output registers run on the free clock. The trellis (branch metrics,
symbol delays, path metrics, survivors and read-out) runs behind several clock
gates enabled by the registered ``mlse_en``, and the DFE behind others enabled
by the registered ``dfe_en``. A gate's test enable is ``scan_en``. The
reference register loads the registered ``ref_level`` in the cycle after the
registered ``ref_load`` is 1.

Only control and valid registers have resets, and all resets are synchronous.
``rst_n`` is registered in the tile, and the tile's registers are reset while
that register is 0 and ``test_mode`` is 0. Reset values: ``mlse_en`` 1,
``dfe_en`` 0, ``sel_dfe`` 0, ``ref_load`` 0, every valid 0. Path metrics,
survivors, symbols and decisions have no reset and are undefined until the
pipeline has been filled, which is why decisions are compared only while
``dec_valid`` is 1 or once the pipeline has run ``L`` cycles since reset.

Top function
------------

Input and distributor
~~~~~~~~~~~~~~~~~~~~~

The input register takes ``sym_data`` and ``sym_valid`` (held in cycle
``t+1``). The previous-cycle register takes the input register (held in
``t+2``), and the 28-bit warm-up register takes symbols 92 to 95 of the
previous-cycle register, so that in cycle ``t+2`` it holds those of cycle
``t-1``. In cycle ``t+2`` the distributor drives each tile's ``win_data`` from
these three registers by absolute index (previous-cycle register for 0 to 95,
warm-up register below 0, input register from 96 up), and ``win_valid`` from
the previous-cycle valid.

The output register takes the sixteen tiles' ``out_dec`` and tile 0's
``out_valid`` and drives ``dec_data`` and ``dec_valid``. The latency is the
number of registers from ``sym_data`` to ``dec_data``:

.. code-block:: text

   L = 17 + LOOKAHEAD        (21 at depth 4, against a bound of 19 + LOOKAHEAD = 23)

Valid travels beside the data and gates nothing: decisions in a cycle with
valid low are still a defined function of the bus.

Monitor
~~~~~~~

The monitor watches symbol positions 45 to 49. Their symbols wait in a delay
line of ``L - 1`` registers after the input register, so that in the cycle
when the output register holds a cycle's decisions the delay line holds the
same cycle's symbols. The monitor first registers those five symbols, the five
decisions (converted from Gray code to level indices) and ``dec_valid``, so
that they are held in cycle ``t+L+1`` for the symbols of cycle ``t``. In that
cycle, if that registered valid is 1, it does the following for each
position ``p = 46 .. 49``, with ``d`` its decision, ``q`` the decision at
``p-1`` and ``x`` its symbol, using the controller's reference table as it
stands in that cycle:

* LMS error ``e = x - r[d][q]`` and update ``u = sign(e) * sign(L(q))``, where
  ``sign(0) = 0``. The four updates are summed (-4 to +4) and added to the tap
  accumulator when ``CTRL.LMS_EN`` is 1.
* Margin: the position is near a threshold when
  ``|2x - (r[k][q] + r[k+1][q])| <= 2 * MARGIN`` for any ``k = 0, 1, 2``.
  The number of near positions (0 to 4) is added to the margin count.

Position 45 supplies only the previous decision of 46. The tap accumulator
``C1`` is 14 bits, signed, with 8 fractional bits, and saturates at -8192 and
8191. Its integer part ``c1 = C1 >>> 8`` (an arithmetic shift, -32 to 31) is
the tap used for the reference levels. A write of ``C1`` over APB in the same
cycle as an update wins, and the update is lost.

The LMS follows the detector's decisions, so it finds the tap only from a
``C1`` whose table already decides most symbols right, about
``3|tap - c1| < c0``. From farther off it can settle at a false tap, so
software writes ``C1`` near the tap when the tap can be larger.

The margin count runs over a window of ``WINDOW + 1`` valid cycles. A window
counter holds the number of valid cycles already in the window. A valid cycle
in which that counter is ``WINDOW`` or more completes the window: the running
count and the window counter restart from zero, and the mode controller
evaluates the count including that cycle. The same count reaches ``COUNT`` one
edge later, which only an APB read can see. With valid low, the tap, the count and the window
hold. The running count is 20 bits and cannot overflow (at most 4 x 65,536).

Mode controller
~~~~~~~~~~~~~~~

At each window's end, the automatic target becomes the trellis when
``COUNT >= THRESH_HI``, the DFE when ``COUNT <= THRESH_LO``, and stays as it
was otherwise (the trellis after reset). The target register changes at the
edge that ends the completing cycle, from the count that includes that cycle,
so a handover that it asks for starts at the end of the following cycle. ``THRESH_HI`` is tested first. The
detector wanted in a cycle is the one that ``CTRL.MODE`` forces (1 trellis,
2 DFE), or the automatic target (``MODE`` 0 or 3). The automatic mode suits
channels on which the DFE decides, ``2|c1| < c0``. With a larger tap the DFE
carries a wrong window start into its decisions, so software forces the
trellis (``MODE`` 1).

The controller holds ``sel_dfe``, ``mlse_en`` and ``dfe_en`` (reset 0, 1, 0).
When no handover is running and the wanted detector differs from ``sel_dfe``, a
handover starts at the end of that cycle, the edge ``T``:

===========  ===================================================
Edge         Action
===========  ===================================================
T            the wanted detector's enable rises; the handover is busy
T+64         ``sel_dfe`` changes to the wanted detector
T+65         the old detector's enable falls; the handover ends
===========  ===================================================

The wanted detector is sampled at ``T`` only. A change of ``CTRL.MODE`` or of
the automatic target during a handover is acted on once it has ended, so the
next handover can start at ``T+66`` at the earliest. ``HANDOVERS`` counts
completed handovers in each direction at ``T+65``. Both detectors run for
the 64 cycles between ``T`` and ``T+64``, which is far more than the
``N + 3`` cycles that the new one needs to flush its stale state.

Reference computation and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle the controller computes the 16 levels from ``C0`` and ``c1``
and registers them as the reference table. Its ``ref_load`` register is 1 when
the table it registers differs from the one it held, and in the first cycle
after a core reset. The table, ``ref_load``, ``mlse_en``, ``dfe_en`` and
``sel_dfe`` reach the tiles through a register tree of fixed depth: the
controller's register, a repeater register in each half of the north strip,
then the tile's port register. A controller register that changes at edge
``E`` therefore changes every tile's port register at ``E+2``, in all sixteen
tiles alike. A table registered by the controller in cycle ``c`` is in every
tile's reference register in cycle ``c+3`` when it came with ``ref_load``.

Decisions change detector without a gap, a repeat or a change of latency: if
the controller's ``sel_dfe`` changes at edge ``E``, then output-register
contents from edge ``E+4`` on come from the new detector and those before from
the old one.

Pass-through
~~~~~~~~~~~~

``txb_in`` passes two registers on ``core_clk`` to ``txb_out``, a fixed
latency of two cycles. These registers have no reset, so the transmit path
runs straight through a core reset.

APB, clock domains and resets
-----------------------------

The APB3 slave runs on ``pclk``. The ``ID`` register lives in the ``pclk``
domain and answers with no wait state. Every other register lives in the core
domain. A write to a core register crosses by a toggle handshake through
two-flop synchronizers: the APB side captures address and data and toggles its
request, the core side performs the write and toggles its acknowledge, and
``pready`` stays low until the acknowledge has come back. A read crosses the
same way, and the core side returns a snapshot of the register taken in the
cycle that it sees the request. At the rated clocks (``pclk`` at 100 MHz) a
core-register access has three wait states.

Each reset is synchronized in its own domain by two flip-flops, which delay
both its assertion and its release by two cycles. ``test_mode`` holds every
synchronized reset inactive, so that scan can shift and capture. The core reset
reaches the tiles through a register tree of fixed depth (two registers, then
the tile's own). The top's own core registers are reset from the second tree
register, the one that drives the tiles' ``rst_n``, so that the reference load
in the first cycle after reset reaches tiles that are already out of reset.
A core reset therefore acts on the top's registers four cycles after
``core_rst_n`` falls and ends four cycles after it rises.

Each reset also reaches the other domain through a two-flop synchronizer. Both
halves of the handshake are held in reset while either domain is. So:

* A core reset alone returns every core register to its reset value, clears
  every valid register and the handover, and reloads the reference table in
  its first cycle out of reset. ``dec_valid`` is 0 while the reset acts and
  follows ``sym_valid`` again, ``L`` cycles later, once it has ended. The
  decisions are defined again ``L`` cycles after the reset ends. The
  pass-through keeps running. The APB side sees the core in reset from the
  second ``pclk`` edge after the reset acts on the top's registers until the
  second ``pclk`` edge after it ends. A core-register access that starts then
  ends without a wait state, and a pending one within two more ``pclk``
  cycles. Either ends with ``pslverr`` 1 and has no effect, except that a
  write which the core performed in the last ``pclk`` cycle before its reset
  acted can also end with ``pslverr`` 1. Its effect then lasts only until the
  reset acts. ``ID`` still answers.
* A ``pclk`` reset alone clears the APB slave. While its synchronized reset is
  active, ``pready`` is low, so a transfer that overlaps it waits and then
  completes normally. The core keeps running with its registers unchanged.
  A write whose handshake was cut by the reset is performed once: a transfer
  that resumes after the reset ends with ``pslverr`` 0 and is not launched
  again.
* No transfer is repeated or lost across a reset of either domain. A
  core-register write that ends with ``pslverr`` 0 has been performed exactly
  once, and one that ends with ``pslverr`` 1 has had no effect, apart from
  the write in the first item, whose effect the core reset undoes. After both
  resets have ended, a core-register access completes normally.

Each reset must be held low for at least 40 ns (four ``pclk`` cycles, 45
``core_clk`` cycles). That is long enough for the other domain's synchronizer
to see it and for the reset tree to reach every tile. A core-register access
that starts within 8 ``pclk`` cycles after either reset ends may still end with
``pslverr`` 1, while the other domain learns of the release. After that it
completes normally.

Scan
----

Every flip-flop is a scan flip-flop. A tile has two chains and the top has
four of its own, so with the sixteen tiles' 32 chains the top has 36. Tile
``k``'s chains are ``scan_in[4+2k]`` and ``scan_in[5+2k]``. The chains are
stitched after placement, so the RTL ties the top's and the tile's own
``scan_out`` bits to 0. In mode ``shift``, ``scan_en`` and ``test_mode`` are
1 and the clock gates pass the clock.

Chains are stitched by location after global placement
(``flow/common/scan_stitch.tcl``). A chain never changes clock, so no lockup
latch is needed: the top's chains 0 to 2 hold its ``core_clk`` flops and
chain 3 its ``pclk`` flops, and a tile's chain 0 holds its west half and
chain 1 its east half. ASAP7's scan flops have only an inverted output, so a
chain of ``n`` flops gives its input back after ``n`` cycles, inverted when
``n`` is odd. A synchronizer's first stage always sits just ahead of its
second stage, so no chain ends on one.

RTL freeze and outline
----------------------

The RTL is frozen at commit 54863fc, the last change that a report asked for
(the monitor's own copy of the decisions it watches, after the top's first
clock tree missed setup by 101 ps on the hop from the output register). From
here on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

The outline follows from the tile's utilization target of 58%. The routed
tile holds 5,539 um2 of cells in its 37.584 x 259.20 um (57.8%). The die is
717.984 x 288.36 um (0.207 mm2, 2.49:1, long side east-west), with the
sixteen tiles in one row at a pitch of 44.064 um, 6.48 um channels between
them, a 19.44 um north strip, a 9.72 um south strip, and ends of 8.64 um
(west) and 10.80 um (east). The figures are set in ``flow/common/outline.tcl``.

Size
----

The sizes here are those of the frozen RTL at a look-ahead depth of 4. A
tile holds about 42,000 cells (42,182 routed at commit 9605a37) and the top
about 25,000 cells of its own (25,054 routed at commit 9b5930e), taps and
fillers aside. ``signoff`` counts the whole block as the synthesized cells of
every level without buffers and tie cells, 39,082 in each of the sixteen
tiles and 11,866 in the top, which is 637,178 cells, about 640,000 (the
figure ``all_levels_cells`` of the routed top at 9b5930e). With the buffers
that both back ends add, 699,966 cells are placed. The first estimate of
28,000 cells a tile and about 460,000 in all left out the branch metrics that
every trellis step computes for the next symbol, which are a third of a tile.

The tables split each level by RTL unit. The units are counted with
``yosys -c flow/common/unit_counts.tcl``, which reads ``rtl/*.sv`` of commit
54863fc with Yosys's built-in ``read_slang``, keeps the hierarchy through
``synth`` and counts each module's own cells. These are Yosys's generic gates and
flip-flops, before technology mapping, scan insertion, repair and the clock
tree, so they compare the units with each other rather than with a layout.

=================================================  =========  ==========  ======  =====
Tile unit                                          Instances  Flip-flops  Cells   Share
=================================================  =========  ==========  ======  =====
Add-compare-select steps (``mlse_acs_step``)       14         2,008       23,704  52.5%
Branch metrics (``mlse_branch_metric``)            224        0           14,784  32.7%
DFE (``mlse_dfe``)                                 1          284         4,686   10.4%
Delay line and read-out (``mlse_trellis``)         1          745         998     2.2%
Tile registers (``mlse_tile``)                     1          497         982     2.2%
Clock gates (``mlse_clock_gate``)                  12         0           12      0.0%
Total                                                         3,534       45,166
=================================================  =========  ==========  ======  =====

A step holds the add-compare-select logic of the four states, their
path-metric and survivor registers and the registers of the next symbol's
branch metrics. There are 16 branch metrics for the first symbol and 16 in
every step but the last. The trellis module itself holds the symbol delay
line, the first symbol's branch-metric registers and the read-out, and the
tile module the window, reference, midpoint, control, valid and output
registers. A step grows from 1,544 cells while its survivors are still empty
(steps 0 to 4) to 1,928 once they hold all six decisions (steps 11 and 12).
Step 13 computes no branch metrics for a next symbol and has 1,832. A branch
metric (a 9-bit difference, its magnitude and the saturation to 63) is 66
cells, and the trellis as a whole is 87% of the tile.

The tile's flow maps the same RTL flat with the settings of
``flow/mlse_tile/config.mk`` to 40,945 ASAP7 cells (its synthesis at
9605a37), 9% fewer than the generic count. ABC packs two or three generic
gates into one AOI, OAI or majority cell, while every flip-flop brings an
inverter along, since ASAP7's flip-flop has only an inverted output. The flat
netlist also drops 14 flip-flops that hold a constant, a copy or a bit that
nothing reads, among them the top bits of the path metrics of steps 0 and 1.
Placement removes the 1,862 buffers of synthesis, and the back end adds
3,100 of its own:

=====================================  =======
Buffers added by the tile's back end   Cells
=====================================  =======
Placement and timing repair            1,832
Hold                                   530
Clock tree                             362
Port buffers                           250
Scan-enable tree                       126
Total                                  3,100
=====================================  =======

The routed tile therefore holds 39,082 cells from synthesis (3,520
flip-flops, 12 clock gates, 4,826 inverters and 30,724 other gates) and these
3,100 buffers, 42,182 in all, besides its 2,391 taps.

The same script with ``UNIT_COUNTS_TOP=mlse_top`` counts the top, with the
tile as a black box:

=======================================================  =========  ==========  ======
Top unit                                                 Instances  Flip-flops  Cells
=======================================================  =========  ==========  ======
Monitor (``mlse_monitor``)                               1          740         4,588
Top registers (``mlse_top``)                             1          1,582       1,583
Pass-through (``mlse_passthrough``)                      1          784         784
Reference table (``mlse_ref_table``)                     1          124         759
Core registers (``mlse_core_regs``)                      1          102         405
Broadcast repeaters (``mlse_broadcast``)                 2          264         264
Mode controller (``mlse_mode_ctrl``)                     1          44          147
APB slave (``mlse_apb_slave``)                           1          63          128
Synchronizers (``mlse_sync2``, ``mlse_reset_sync``)      8          12          14
Total                                                               3,715       8,672
=======================================================  =========  ==========  ======

The top module's own registers are the input, previous-cycle, warm-up and
output registers and the reset tree. The monitor's count includes the delay
line that holds its watched symbols until their decisions come out (532
flip-flops).

The top is mostly flip-flops, each of which brings its inverter when mapped,
and its flow maps with ABC's delay script rather than for area. Its synthesis
at 9b5930e gives 12,297 cells, or 11,866 without its 430 buffers and one tie
cell, so the top's own logic is under the 15,000 cells first estimated. Most
of the routed top's count comes from its back end, which adds 12,759 cells:
7,588 hold buffers (about half of them in the north strip), 2,855 repeaters
and repair buffers (1,176 of them the pass-through's own repeaters), 1,789
port buffers and 527 cells in the clock trees.
