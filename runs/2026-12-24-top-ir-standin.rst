Top static drop with the tiles' current along their straps
==========================================================

Cause
-----

The ``ir`` check of ``signoff`` reads 4.32% on VDD and 4.56% on VSS on the
top of commit 9b5930e, against the top's 1.6% share of the block's 2%. Its
solver gives an instance's current to one node, which it joins to the centre
of each of the instance's supply shapes. For a tile this means that all of
its 18.8 mW (27 mA at 0.7 V) enters the seven VDD and six VSS M5 straps at
y = 139.32 um, where the straps are also tied together. The solver's own
current file of that run (``ir/VDD.current.csv``) shows it on the first VDD
strap of tile 0 (x = 11.34 um). The two segments next to the centre line
carry 1.8 and 2.9 mA into it, while 65 um further south the strap carries
11 uA:

.. code-block:: text

   M5,11.3400,133.1200,M5,11.3400,139.3200,1.826e-03
   M5,11.3400,139.3200,M5,11.3400,142.8400,2.866e-03
   M5,11.3400,65.0800,M5,11.3400,74.8000,1.125e-05

A tile draws its current through its own rails along the whole 258 um of its
straps. The drop below the straps is the tile's own figure (0.452%, tile
second pass record).

Stand-in analysis
-----------------

``flow/mlse_top/ir_check.tcl`` (target ``ir-check`` in ``flow/ir_check.mk``)
solves each rail on its own with OpenROAD's ``analyze_power_grid`` on the
final top database. It was run with ``make -f flow/ir_check.mk ir-check`` on
4 threads, with ``IR_CHECK_ODB``, ``IR_CHECK_TOP_POWER`` and
``IR_CHECK_TILE_POWER`` pointing at copies of the final top database of
commit 9b5930e (the file that the sign-off run of the top second pass read)
and of both levels' sign-off power tables:

.. code-block:: text

   ir_check: M8 0.3379 ohm per square
   ir_check: M9 0.3558 ohm per square
   ir_check: top cells 28.06 mW, 16 tiles at 18.79 mW
   ir_check: VDD tiles drawn at 26768 taps
   ir_check: VSS tiles drawn at 22944 taps
   ir_check: VDD worst at the tiles' straps 3.70 mV (0.528%) at supply_tap_VDD_23183 (346.6680, 267.8310)
   ir_check: VDD worst at the top's cells 5.95 mV (0.850%) at clkbuf_5_26_0_core_clk_regs (348.5700, 284.0400)
   PASS ir_check VDD 5.95 mV, 0.850% of 0.7 V (at most 1.6%)
   ir_check: VSS worst at the tiles' straps 3.74 mV (0.534%) at supply_tap_VSS_9805 (701.8680, 16.1880)
   ir_check: VSS worst at the top's cells 3.37 mV (0.481%) at FILLER_57_13260 (716.0940, 15.9300)
   PASS ir_check VSS 3.74 mV, 0.534% of 0.7 V (at most 1.6%)
   elapsed 394.82 s, peak 5499464 KB

The model is as follows.

* Grid: every supply wire and via of the routed top from M1 to M9, and each
  tile's M5 straps, which the check takes over from the tile's pins as wires
  of the top.
* Sources: ideal sources at the points of ``signoff/mlse_top.bumps.toml``
  (1,197 on VDD, 1,134 on VSS), each a 2 um square on its M9 strap, so a
  bump's nine points cover its 16 um. The check stops if a point lies on no
  wire of its own rail.
* Resistance: the platform's ``setRC.tcl`` for M1 to M7 and V1 to V8. The
  platform leaves M8 and M9 at zero (PSM-0021), so they get the kit's
  extraction rules, RESOVER of metals 8 and 9 in ``rcx_patterns.rules`` at
  the 40 nm width: 8.44656e-3 and 8.89465e-3 kilohm per micron, or 0.338
  and 0.356 ohm per square. The sign-off run's own script gave both 0.401
  ohm per square, the value of M7.
* Top cells: each cell's power from the sign-off power run of the top
  second pass, at TT with the bench's workload activity and extracted
  parasitics (28.06 mW in all). The check stops if that table does not list
  every instance of the database.
* Tiles: 18.79 mW each, the tile's own sign-off power run (commit 9605a37),
  drawn by small taps on the straps' centre lines every 1.08 um, 239 a
  strap, in equal shares.

With ``IR_CHECK_TILE_AS_MACRO=1`` the check keeps the solver's own model of
the tile and comes within 0.13 (VDD) and 0.25 points (VSS) of the sign-off
figures. The rest is most likely the lower M8 and M9 resistance, but the
check was not run with 0.401 ohm per square.

=====================================  ==============  ==============  ==========  ==========
Run                                    VDD worst       VSS worst       Top cells,  Top cells,
                                                                       VDD         VSS
=====================================  ==============  ==============  ==========  ==========
``signoff`` ir, top second pass        30.2 mV, 4.32%  31.9 mV, 4.56%  1.07%       1.55%
``ir_check.tcl``, tile as one node     29.3 mV, 4.19%  30.2 mV, 4.31%  0.94%       1.38%
``ir_check.tcl``, taps along straps    5.95 mV, 0.85%  3.74 mV, 0.53%  0.85%       0.48%
=====================================  ==============  ==============  ==========  ==========

Both rails pass. The worst VDD node is a clock buffer in the north strip
above tile 7, 31 um north of the last VDD bump row (y = 252.72 um). The
worst VSS node is at the south end of tile 15's straps, 23 um below the
first VSS row (y = 38.88 um), and the top's worst VSS cells are beside it,
east of tile 15. With the centre-line model the top's
cells read more too (1.38% on VSS, in the channel beside tile 15 at
y = 134 um), because the tiles' current converged there. At a tile's cells
the two levels add up to about 1.0% on either rail.

Fail-once demonstration
-----------------------

The check was run on a bump file that keeps the first four bumps of each
rail (36 points each, all on the westmost strap column of the rail, up to
y = 144 um), with everything else as above. OpenROAD ends with exit status 1
and make stops:

.. code-block:: text

   FAIL ir_check VDD 1290.00 mV, 184.286% of 0.7 V (at most 1.6%)
   FAIL ir_check VSS 1180.00 mV, 168.571% of 0.7 V (at most 1.6%)
   make: *** [flow/ir_check.mk:12: ir-check] Error 1

The solver is linear, so with four bumps a rail it gives drops beyond the
supply. A missing input stops it as well: with the tile's power table
pointed at a file that does not exist it ends after 31 s with
``ir_check: ... not found`` and exit status 1.

What is not modelled or checked
-------------------------------

* Where a tile's current is drawn along and across its straps: the shares
  are equal, whereas the tile's bit-slice columns differ in density.
* The tile's activity under the top's workload: each tile counts with its
  own bench's power.
* Bump and package resistance (the sources are ideal), dynamic drop, and
  any corner other than TT.
* The taps' injection is not traced in a current file, since the check
  writes none. The drop at the 239 taps of tile 0's first VDD strap rises
  and falls between 0.63 and 1.98 mV with the bump rows, as expected of
  current drawn along the strap.
* The check depends on both levels' sign-off power tables, so it runs after
  ``signoff`` and has to be rerun when the top is rebuilt. The target is not
  yet part of ``make signoff``.
