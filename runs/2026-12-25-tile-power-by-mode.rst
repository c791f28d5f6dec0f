Tile power by detector mode
===========================

The tile clocks its trellis through ten clock gates (``u_gate_mlse[0]`` to
``[9]``) and its DFE through two (``u_gate_dfe[0]`` and ``[1]``), enabled by
``mlse_en`` and ``dfe_en`` from the mode controller. In steady operation only
the selected detector's enable is high, and during a handover both are. This run
measured the final tile of fc9d55b (42,227 cells, the database that
``signoff`` passed) at TT and 903.5 ps in each mode, once with the gates as
designed and once held open, to find what the gating of the idle detector
saves.

Activity
--------

``tests/power/run.sh`` (commit 1cf4c44) simulates the routed netlist
``6_final.v`` in Verilator, with cell models built from the kit's typical
RVT Liberty and the clock-gate model of the netlist bench. Its bench,
``tests/power/power_tb.sv``, drives the tile's ports as the tile bench does:
random PAM4 symbols through the trained one-tap channel (c0 = 16, c1 = 4,
noise within 6 LSB), a window with valid every cycle and the matching
reference table loaded once. The enables and ``sel_dfe`` are held steady.
After 200 cycles of warm-up it traces 4,000 cycles. The gates are held open
by driving both enable ports high, the state of a handover, so the idle
detector works on the same windows. No clock gate is forced. The bench
scores every decision against the transmitted symbols, and every case
decided 4,000 windows with no symbol error.

``tests/power/power.tcl`` reads the same netlist in sta with the three Vt's
TT NLDM Liberty (``TC_NLDM_LIB_FILES`` of the tile's ``vars.tcl``, 0.70 V),
the functional constraints with propagated clocks and ``6_final.spef``, and
then the trace. Every one of the 138,201 pins was annotated in each case.
The whole run took 14 minutes. Verilator peaked at 2.0 GB, and sta at
0.54 GB where it was measured, on the RTL trace of the demonstration below. The
traces, about 1 GB each, are deleted once read.

.. code-block:: text

   power: FIGURE mode dfe gates design cycles 4000 windows 4000 symbol_errors 0
   power: dfe_design annotated 138201 of 138201 pins, 100.00%
   power: dfe_design slvt 10790 of 42227 cells, 25.55%
   power: mlse mode, gates as designed save 1.153 mW, 3.8% of 30.349 mW with the gates open
   power: dfe mode, gates as designed save 24.797 mW, 81.7% of 30.353 mW with the gates open
   power: PASS

Results
-------

Groups are sta's: the clock group holds the cells of the clock tree, the
sequential group the flops with their clock pins, and the combinational
group everything else. Leakage is part of each group's figure.

=========================  ======  ==========  =============  ========  =========  =======  ======
Case (mW)                  Clock   Sequential  Combinational  Internal  Switching  Leakage  Total
=========================  ======  ==========  =============  ========  =========  =======  ======
MLSE, gates as designed    3.201   8.030       17.964         15.025    14.055     0.115    29.195
MLSE, gates open           3.605   8.672       18.072         15.879    14.355     0.115    30.349
DFE, gates as designed     1.109   1.564       2.883          2.832     2.543      0.181    5.556
DFE, gates open            3.605   8.672       18.077         15.882    14.356     0.115    30.353
=========================  ======  ==========  =============  ========  =========  =======  ======

==============  ==========  =================  ================
Mode            Gates open  Gates as designed  Saving
==============  ==========  =================  ================
MLSE selected   30.349 mW   29.195 mW          1.153 mW, 3.8%
DFE selected    30.353 mW   5.556 mW           24.797 mW, 81.7%
==============  ==========  =================  ================

The two open cases run both detectors and differ only in the select, and
they agree within 4 uW. In MLSE mode the stopped DFE saves 0.40 mW of clock,
0.64 mW in its flops and 0.11 mW of logic. In DFE mode the stopped trellis
saves 24.8 mW, 15.2 mW of it in logic, which stops switching once the
trellis registers hold. Leakage rises from 0.115 to 0.181 mW in
DFE mode, because the Liberty's leakage depends on the pin states and the
stopped trellis holds its last values. It stays under 4% of the total.

The SLVT share of the tile is 10,790 of 42,227 cells, 25.55%, against the
specification's 35%.

The tile's sign-off power (18.65 mW at TT) comes from the bench's workload
run, which hands over between the modes twenty times, so it does not
compare with any one row here.

Fail-once demonstration
-----------------------

The first version of ``run.sh`` traced without ``--trace-underscore``, so
the trace left out every cell whose name begins with an underscore, most of
the synthesized ones. The run stopped at the first case:

.. code-block:: text

   Annotated 24190 pin activities.
   power: annotated 24190 of 138201 pins, 17.50%
   power: FAIL: activity annotated on under 95% of the pins
   power: FAIL: power of mlse_design, see build/power_gated/trial/mlse_design/sta.log

``power.tcl`` given a 4,000-cycle trace of the RTL under the same bench
(same scope, so only the ports match) annotated 252 of 138,201 pins (0.18%)
and ended with exit status 1. With the trace pointed at a file that does not
exist, sta ended with ``Error: cannot read file`` and exit status 1.

What was not checked
--------------------

* Glitches. The simulation has no delays, so the combinational switching
  is a lower bound, most of all in the add-compare-select chains.
* Other corners and the CCS models. Only TT NLDM was read.
* The top. Its power by mode is not measured here, so the level split
  asked for in the hand-off stands for the tile alone.
* Other workloads. One seed and one channel were run, with no symbol errors,
  and no reference-table updates while tracing. The bench draws each window
  on its own, whereas a tile in the top sees slices of one stream.
* The handover itself. Its 64 cycles with both detectors running should
  read close to the open cases, but were not traced.
* Scan shift.
