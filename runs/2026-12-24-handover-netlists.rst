Handover run on the final netlists
==================================

The bench's sustained workload ran on the final netlists of the third pass:
the top's routed netlist (scripts of 3485a4b, before the eco stage's repair)
with all sixteen copies of the tile's routed netlist (661599a), by
``tests/netlist/run.sh``, from random and from all-ones register values.
Both runs passed the bench's own checks, which compare every decision with
the model's, and gave the RTL's FIGURE lines.

.. code-block:: text

   netlist: test=workload from random values: PASS in 54 s, peak 39 MB
   netlist:   FIGURE symbols_per_cycle 96
   netlist:   FIGURE latency_mlse_cycles 21
   netlist:   FIGURE latency_dfe_cycles 21
   netlist:   FIGURE lookahead_depth 4
   netlist:   FIGURE handovers_to_mlse 10
   netlist:   FIGURE handovers_to_dfe 10
   netlist:   FIGURE handover_run_cycles 48000
   netlist:   FIGURE cycles 48838
   netlist: 16 runs, FIGURE lines as in the RTL: PASS

The same FIGURE lines come from the RTL in ``signoff``'s bench check at
39d72ba (96 symbols a cycle, latency 21 in both modes, 10 handovers each way
in 48,000 cycles). The other netlist runs (channels, reset sweep, vectors)
passed from both starting values, as did the four-state reset simulation
(three seeds) and scan shift through all 36 chains on the same netlists.
The netlists carry no delays: this is a functional run, and timing is
``signoff``'s.

Sixth-pass netlists
-------------------

The same run on the final top of the sixth pass (scripts of 6ef179c) with
the tile of fc9d55b, with the bench of 9731e2d, passed all 16 runs with the
RTL's FIGURE lines: 96 symbols a cycle, latency 21 in both modes, ten
handovers each way in 48,000 cycles of a 48,838-cycle run, every decision
equal to the model's. The top's ``signoff`` bench check on RTL in the same
session gave the same figures.

Netlists of the top of 740722e
------------------------------

The same run on the final top of 740722e, built by ``make`` on the tile of
d5cf3b8 (:doc:`2026-12-26-top-rebuilt`), with sixteen copies of that tile's
netlist (703,511 cells, 42,117 in each tile), passed all 16 runs with the
RTL's FIGURE lines:

.. code-block:: text

   netlist: test=workload from random values: PASS in 53 s, peak 39 MB
   netlist:   FIGURE symbols_per_cycle 96
   netlist:   FIGURE latency_mlse_cycles 21
   netlist:   FIGURE latency_dfe_cycles 21
   netlist:   FIGURE lookahead_depth 4
   netlist:   FIGURE handovers_to_mlse 10
   netlist:   FIGURE handovers_to_dfe 10
   netlist:   FIGURE handover_run_cycles 48000
   netlist:   FIGURE cycles 48838
   netlist: 16 runs, FIGURE lines as in the RTL: PASS

Ten handovers each way in 48,000 cycles, every decision equal to the
model's, with no gap, repeat or change of latency at the output (the
bench's own checks). The top's ``signoff`` bench check on RTL in the same
session gave the same figures.
