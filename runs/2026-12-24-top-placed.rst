Top placed at 903.5 ps
======================

Made by ``make top-place-early`` at commit c48f319: the top synthesized and
placed on the early views of the placed tile (``build/mlse_tile/views_placed``,
estimated wires, ideal clocks), on the outline of ``flow/common/outline.tcl``
(717.98 x 288.36 um, tiles at 8.64 + 44.064 k um). Ideal clocks, scan flops
swapped in and stitched, 5% derates, 27 ps setup uncertainty, SS corner.

.. image:: mlse_top_placed.png
   :width: 600px

======================  ==========================================
Figure                  Value
======================  ==========================================
Worst setup slack       -9.8 ps (2 endpoints)
Total negative slack    -12.2 ps
Worst hold slack        +7.0 ps
Cells of the top        17,794 (tiles and taps excluded)
Scan flops              3,713 in four chains (1,214, 1,215, 1,215
                        on ``core_clk``, 69 on ``pclk``)
SLVT share              9.4%
Utilization             north strip 15.3%, south 2.2%, west 11.8%,
                        east 11.6%, channels 8.3%
Placement runtime       861 s on 4 threads
======================  ==========================================

The slack figures are from a fresh OpenSTA session on the saved
``3_place.odb`` with ``constraints/mlse_top.func.sdc`` and placement
parasitics. The summary that ``place.tcl`` writes at the end of the same run
printed -25.9 ps and -64.1 ps. That figure comes from the session after the
unconstrained-endpoint search, and it disagrees with the saved database; the
cause has not been found yet, so the summary line is not used here.

The two failing endpoints are both in the monitor and mode controller::

   u_mode_ctrl.auto_dfe/D       required 854.2  arrival 864.0  slack -9.8
   u_monitor.step_up[2]/D       required 853.5  arrival 855.9  slack -2.4

The first runs from the reference table through the near-threshold flags, the
margin count and the threshold comparison into the automatic target, about
27 logic levels. The second starts at the output register bits
``dec_data[99:90]``, which drive both the south pins and about 530 ps of
monitor logic in the north strip. Two RTL changes are planned for both: the
monitor takes its decisions from its own copy of those output-register bits,
and the threshold comparison is taken off the count's cycle.

Cross-die paths meet: pass-through stage 1 to stage 2 +120 ps, the warm-up
register +224 ps. Long wires are given repeaters by ``repair_design
-max_wire_length 150``, because one strong buffer could drive a 600 um wire
within the slew limit but took about 690 ps.

``flow/mlse_top/check_placed.tcl`` passed every item on this database, and
failed (4 items) on a copy with tile 5 moved by 0.1 um.

Not run on this database: clock trees, hold repair, routing, IR drop.
