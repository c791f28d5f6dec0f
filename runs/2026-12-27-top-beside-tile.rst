Top beside the tile's post-route stages
=======================================

By the stage times of the top of 144d143, ``make -j2 -k signoff`` from a
clean checkout takes about 6.7 hours: the tile's 80 minutes, then the top's
4.5 hours (3.7 without a second run of its first hold round), then the
top's ``signoff`` of 73 minutes. The run may take 4.5 hours. This record
covers three probes of the detailed router's time, the changes of 3bd07fb
and 82ff089, and a rebuild of the top with them on the tile of d5cf3b8.

Probes
------

Each detailed route of the top after its first costs 35 to 54 minutes
whatever it carries (hold round 2 of 144d143: 7 new cells, 38 minutes in
the router). The router's log shows why: its iterations 0 and 1 each visit
every worker region of the die, 15 to 21 minutes apiece on 14 threads, and
only from iteration 2 on does it visit the regions with violations alone.

- A profile (``perf record``, 45 s of iteration 0 on 8 threads, the routed
  top of 144d143 with nothing to route) spends its time setting up each
  region's routing grid: ``frLayer::getMinSpacingValue`` 14%,
  ``FlexGridGraph::initGrids`` and ``initEdges`` 11%, most of the rest in
  unnamed code beside them. The die is 718 by 288 um in 0.57 um gcells,
  about 13,000 regions of 7 by 7 gcells a sweep, three quarters of them
  over the tiles.
- The router's single-step interface (``detailed_route -single_step_dr``,
  ``drt::step_dr``) ran hold round 2 of 144d143 again with iteration 0 on
  the nets without wires and the router's own repair iterations after it.
  Iteration 0 took 17.5 minutes and left 268 violations; iteration 1, in
  the mode that should visit only regions with violations, still went
  through the whole die at the same pace (1.5 minutes for each tenth). It
  was stopped there and is not kept: a route of the top costs two sweeps.
- Views of the tile written after its clock tree (estimated wires) put its
  clock insertion delay 94 to 116 ps below the final views', so the top's
  tree could not be built on them. Views written after its detailed
  routing (extracted, before its post-route repair) are within 1.5 ps of
  the final ones in insertion delay, 2.2 fF in pin capacitance, and 19 ps
  in every arc but ``test_mode``'s setup (48 ps) at SS, with the same
  abstract.

Changes
-------

- 3bd07fb: the top's stages up to its detailed routing read the tile's
  views after detailed routing (``VIEWS_STAGE=detailed``,
  ``TOP_PRELIM_TILE_VIEWS``), and the eco stage and those after it the
  final views; the eco stage first compares the two abstracts (``cmp``,
  which stops ``make`` when a byte differs). In ``make signoff`` the top's
  flow so starts after about 35 of the tile's 80 minutes. The rule's
  ``cmp`` was run once on a bad input, a copy of the final views whose
  ``SIZE`` line read 137.584 in place of 37.584 um, and stopped with exit
  status 1 (``... differ: byte 162, line 11``); on the views of d5cf3b8
  it exits 0.
- 3bd07fb: each hold round looks for hold after its clock and slew
  repeaters are in. In the 144d143 top four registers below three of round
  1's clock repeaters went from 5.9 to 9.9 ps of hold before the round to
  -3.0 to +0.9 ps after its route (the registers' clock paths, read from
  the round's database, run through ``clock_repeater26325``, ``26326`` and
  ``26341``), and round 2 routed again for them and for two nets that round
  1 had left for their setup, which round 1 now takes as well.
- 3bd07fb: the top's ``signoff`` runs on 12 threads; its DRC deck runs one
  window a thread, and on 8 its 418 windows took 67 of the 73 minutes.
- 82ff089: an output port among the hold endpoints is left to the final
  stage (below).

Run
---

``make top-final`` on the tile of d5cf3b8, from an empty ``build/mlse_top``
(the 144d143 top kept beside it), each stage on 4 threads and its routes on
14, with CI running beside it at nice 19 for its first 20 minutes.

==============================  =========  =========  ================================
Stage                           144d143    3bd07fb    Report lines (3bd07fb)
==============================  =========  =========  ================================
Synthesis, floorplan, grid      0.6 min    0.6 min
Placement                       4.3 min    4.6 min
Clock tree                      4.5 min    2.9 min
Global route and repair         31.6 min   28.5 min   setup -49.1 ps before repair;
                                                      1,789 hold endpoints, 1,071
                                                      buffers, about 24 minutes
Detailed route                  35.2 min   46.0 min   sweeps of 18.8 and 19.0 min
                                                      (15.0 and 14.9 before), 0
                                                      violations
Eco stage, full reroute         44.4 min   54.7 min   918 cells new, resized or moved;
                                                      8 clock repeaters
Balance                         2.6 min    1.7 min    setup -25.0 -> -0.4 ps; port
                                                      registers 43.9 ps (SS), 61.6 ps
                                                      (FF) from their mean
Hold stage, round 1             103.9 min  61.3 min   7 register inputs under 3 ps, 3
                                           (16.9      clock buffer inputs, 29 nets;
                                           stopped    then 25 endpoints under 3 ps,
                                           before)    2 of them output ports; 64 hold
                                                      buffers, 30 repeaters; 0
                                                      violations
Hold stage, round 2             41.5 min   38.6 min   no hold under 1 ps; 3 nets of
                                                      the pass-through at 306.3 to
                                                      313.7 ps; 0 violations
Hold stage, round 3             0.9 min    1.2 min    nothing to do, no route
Final files                     1.9 min    2.0 min    port registers 29.3 ps (SS),
                                                      40.8 ps (FF) from their mean;
                                                      setup +4.0 ps (SS), hold +2.5 ps
                                                      (FF)
Top, ``make top-final``         4.5 hours  4.3 hours  4.0 hours without the stopped
                                                      first attempt of round 1
==============================  =========  =========  ================================

Both designs route about the same (30,820 nets and 640 mm of wire here,
31,127 and 639 mm before), yet each sweep of the router took 4.0 CPU hours
where it took 3.3 before: the machine ran about a quarter slower than in
the 144d143 run, and the stage times of the two runs compare only roughly.

Round 1 found no hold miss left after its route: round 2 found none under
1 ps, and the output ports it had left read over 1 ps too. Round 2 routed
for three nets of the pass-through just over 305 ps, two of which round 1
had left at 304.8 and 304.1 ps for their 58.9 ps of setup, under the
threshold at which it now adds a repeater whatever the setup.

Sign-off
--------

``signoff run signoff/mlse_top.toml -j 12 --record`` on the final files,
47 minutes (73 on 8 threads before), beside the own checks:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1449 s
   OPEN  ir           0 of 2 items passed, 2172 s
           fail drop/VDD: 4.2657 %, fail drop/VSS: 3.5506 % (the tool row)
   PASS  drc          3 of 3 items passed, 2794 s
   SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: ir

Setup +4.0 / +173.2 / +219.4 ps (SS/TT/FF), shift +96.6 ps at SS; hold
+10.6 / +11.1 / +2.5 ps; port skew 38.7 ps; clock-pin slew 38.4 ps; DRC 0;
power 333.5 mW. Flat timing of the top with all sixteen tiles passes
(setup +4.0 ps at SS, +24.1 ps on the worst path into a tile, hold +2.5 ps
at FF, no pin over its slew limit), and so do check_final, the clock
report, the hand-off views (``make views``, 7.3 minutes), scan shift
through all 36 chains and the four-state reset simulation. The bench's
netlist runs and ``make ir-check`` had not finished when this was written.

By these stage times ``make -j2 -k signoff`` would take about 5.3 hours on
this machine as it ran here: about 35 minutes of the tile up to its views
after detailed routing, the top's 4.0 hours, and the top's ``signoff`` of
47 minutes. That is still over 4.5 hours. The clean-checkout run has not
been made.

What went wrong
---------------

- Hold round 1 found 7 register inputs under 3 ps, gave 3 clock buffer
  inputs and 29 nets their repeaters, and then, looking again, found 25
  endpoints under 3 ps, as far down as -53.3 ps (``dec_data[123]``/SI;
  ``previous_data[78]``/SI -46.1 ps). Two of its clock repeaters are on
  the inputs of clock drivers that the eco stage had moved to the middle
  of their sinks, ``wire14011`` (340.7 ps at SS) and ``wire14076``
  (287.9 ps), where the eco stage's own rule, on the global route's
  estimate, gave none. Mending such an edge moves the clock arrival of
  every register below it. In the order before 3bd07fb these misses would
  have come up in round 2, after round 1's route.
- Among the 25 was the output port ``dec_data[124]``, and the round
  stopped on it after 16.9 minutes, since its hold buffer goes in front of
  a register pin only. 82ff089 leaves an output port to the final stage,
  whose clock balance and hold swaps act on the port register's clock
  (``make top-final`` then ran again from the hold stage).
- The eco stage's clock-repeater rule reads the global route's estimate of
  a moved driver's input wire; this run and the 144d143 one each had such
  a wire routed far over 150 ps. A rule on the wire's length is the next
  change. Next after it: the global route stage's hold repair (about 24
  minutes), round 1's setup guard for nets just under 305 ps, and the hold
  stage's endpoint loop, which reads the functional constraints again
  (a full timing update for their port budgets) at every step.
