Top from a clean clone, with the routes on 14 threads
=====================================================

``make signoff`` had never run from a clean checkout, and the stage times
put it at about 9 hours, twice what one session allows. This run measured
the top's part of it: ``make top-final`` in a fresh clone of the scripts of
2fffe78, with the routers on 14 threads. The clone read the routed tile of
fc9d55b from the working build (its views, netlist and GDS), so the tile
was not rebuilt. The top it built is not the recorded top of 6ef179c.

Router threads
--------------

Each route of the top costs about as much as a full detailed route, even
when only a hundred nets are new. The router's first two iterations visit
every worker region of the die, whether or not a region holds a net to
route: the hold round's route took 22 and 23 minutes for them on 12
threads, and 58 and 52 seconds for the two that followed. The top has five
such routes (detail, eco, clock repeaters, two hold rounds), so their
thread count is most of its time.

Hold round 1 of the sixth pass was routed again from the same balanced
database on 14 threads instead of 12, in a session of its own:

.. code-block:: text

   violations by iteration    3989, 226, 156, 0     (12 threads: the same)
   DEF of the result          identical (cmp)
   SPEF of the result         identical but for its date line
   round report               identical

The database files differ in a few bytes that the DEF does not carry, as
two runs of the same stage did before. 2fffe78 therefore sets every route
of the top from ``TOP_ROUTE_THREADS`` (14) instead of 8 (12 in the hold
stage). The top's routes follow the tile's in ``make``, so nothing else
wants the cores then. The tile's scripts keep their 6 and 8 threads: the
tile's routes were not repeated on other counts.

Stage times
-----------

The clean clone ran alone on the machine from detailed routing on. Its
placement and global route shared the cores with the thread test above, so
their times are high.

==============================  =====================  =====================
Stage                           Before (8 threads,     Clean clone
                                12 in the hold stage)  (14 threads)
==============================  =====================  =====================
Synthesis to global route       32 min                 38 min (shared)
Detailed route                  64 min                 38.9 min
Eco stage (full reroute)        86 min                 38.7 min
Clock repeater stage            77.5 min               33.4 min
Balance                         1.8 min                1.3 min
Hold stage                      92.9 min (2 routes)    122.5 min (3 routes)
Final files                     1.3 min                1.3 min
Top to final files              5.9 hours              4.6 hours
==============================  =====================  =====================

Peak memory was 25.5 GB (the hold stage's third round). Each route now
takes 32 to 39 minutes, whether it carries 27,506 nets (the eco stage) or
three (the third hold round).

A different top
---------------

The clean top is not the recorded one. Its eco stage found 88 pins over the
slew limit and 10 slow clock drivers, where the fourth pass's found 102 and
6, and its routed database has 29,716 nets against 30,425. The recorded top
of 6ef179c was placed, given its clock tree and routed on the views of the
third tile (661599a, third-pass record), and its later stages ran as
snapshot runs on the views of the fourth tile (fc9d55b), which differ from
the third's in area (5544.478 against 5544.186 um2) and in pin
capacitance. The make file reruns the top from synthesis when the tile's
views change, so a clean ``make`` places the top on the fourth tile's views
from the start. The synthesized netlists are byte for byte the same.

The clean top
-------------

The clean top needed more of the hold stage than the recorded one: after
the balance its hold read -16.3 ps (recorded top: -11.7 ps), setup +9.0 ps
and the port registers stood up to 41.5 ps from their mean at SS.

.. code-block:: text

   round 1: 52 register inputs under 3 ps of hold, 113 slow nets; 214 cells; route 3965, 164, 129, 0
   round 2: 0 register inputs under 1 ps, 84 slow nets; route 3211, 135, 115, 0
   round 3: 0 register inputs under 1 ps, 3 slow nets (ref_level[110], [86] and [11]); route 258, 80, 80, 5, 5, 0

The final files' own report (``reports/6_final.rpt``, functional mode),
which read the same as ``signoff`` on the recorded top (+9.3 and +4.0 ps at
SS, +4.1 ps at FF), reads on the clean top:

.. code-block:: text

   WC setup worst slack 2.4 ps at input_data[607]$_DFF_P_/D
   WC hold worst slack 2.4 ps at input_data[92]$_DFF_P_/SI
   BC setup worst slack 232.5 ps at input_valid$_SDFF_PN0_/D
   BC hold worst slack 1.1 ps at dec_data[167]$_DFF_P_/SI
   tns max 0.0

check_final passes (28,636 cells, SLVT 10.5%), and the clock report gives
the top's registers 735.1 to 810.6 ps at SS (recorded top: 776.4 to 845.9).
Flat timing of the clean top with all sixteen tiles passes:

.. code-block:: text

   mode   corner  setup WNS  hold WNS  (ps)
   func   ss            2.0       2.4
   func   ff          231.4       1.1
   shift  ss           92.0       2.4
   shift  ff          427.3       1.1
   0 pins over their slew limit
   FLAT TIMING PASS


``signoff`` on the clean top (scripts of 2fffe78, run in the clone, where
the lock item had no lock to compare) ends ``SIGNOFF OPEN`` on the tool's
drop item alone, as the recorded top does:

=======================================  ================  ================
Top, ``signoff``                         Recorded          Clean clone
                                         (6ef179c)         (2fffe78)
=======================================  ================  ================
Setup SS / TT / FF, func (ps)            +9.3 / +138.4     +2.0 / +155.8
                                         / +209.1          / +231.4
Setup SS / TT / FF, shift (ps)           +80.7 / +295.6    +92.0 / +308.7
                                         / +420.0          / +427.3
Hold SS / TT / FF, both modes (ps)       +4.0 / +8.8       +2.4 / +5.1
                                         / +4.1            / +1.1
Port-register skew, worst corner (ps)    35.0              41.1
Clock-pin slew at TT (ps)                38.9              38.7
Static drop (tool item), VDD             4.29%             4.29%
DRC, LVS, routing                        pass              pass
Own cells                                29,277            28,636
Power (workload, TT)                     335.5 mW          334.1 mW
Verdict                                  OPEN (drop, tool  OPEN (drop, tool
                                         item only)        item only)
=======================================  ================  ================

Its scan shift through all 36 chains and the four-state reset pass on its
netlists. The clean top keeps less margin than the recorded one, 2 ps of
setup at SS and 1.1 ps of hold at FF, and 41.1 of the 45 ps of skew.

What ``make signoff`` takes now
-------------------------------

From a clean checkout, ``make -j 3 -k signoff`` would now take about the
tile's 2.5 hours (its scripts are unchanged), the top's 4.6, and then the
top's ``signoff`` beside the own checks, about 55 minutes: some 8 hours,
against the 4.5 that such a run may take. The serial ``make -k signoff``
adds the tile's ``signoff`` and the own checks one after the other, about
an hour more. More threads give little now: the top's six routes and its
repair sessions run one after another, and the tile's routes and the top's
cannot run side by side, since each peaks at 21 to 25 GB of the machine's
47. What is left is fewer routes: a route of three nets costs as much as a
route of the whole top, so each stage that adds cells after detailed
routing costs half an hour, whatever it adds.

Not checked
-----------

* The tile was not rebuilt. Whether a clean ``make`` rebuilds the tile of
  fc9d55b is not known: its synthesis stamp was written before
  ``flow/mlse_tile.mk`` changed in 0cb2c1f, so a clean ``make`` reruns the
  whole tile.
* The tile's routes were not tried on 14 threads.
* ``make signoff`` was not run as a whole, and the hand-off views were not
  built from the clean top.
* The bench's handover run on the clean top's netlists and ``make
  ir-check`` on it had not finished when this record was written, and the
  hand-off views were not built from it. The recorded figures of the top
  in ``runs/signoff.csv`` and the README remain those of 6ef179c.
