Top on the tile with edge straps: sign-off, own checks, views, power by mode
============================================================================

This run finishes the top of the run record Tile VDD edge straps, and the
top's timing models with OCV: the top of 9b156a3 on the tile of c2d1c5a,
whose final stage had ended at setup +10.0 ps and hold +3.4 ps in the
stage's own timing. It ran the two levels' ``signoff``, the project's own
checks, ``make views`` and the power and drop of the top in the other
detector modes, at a24f3df (documents only after 9b156a3).

Stages rerun in a new checkout
------------------------------

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` in the new checkout reran
the top from its floorplan. The rule of the tile's views with input slew
limits (``build/mlse_top/tile_limits*``) named ``flow/mlse_top/tile_limits.py``
itself as a prerequisite, not its content stamp, so the script's new date
in the checkout rewrote those files, and every stage after them followed.
The floorplan, placement, clock tree and global route ran again (global
route: WC setup -1.2 ps at ``u_mode_ctrl.auto_dfe``, WC hold +15.8 ps, as
in the first run of these scripts), and the run was stopped at the start of
the detailed route, whose database of the earlier run was still in place.

While the cause was read, a probe of which stages ``make`` would rerun, with
the tool variables set to ``false``, changed the content stamp of the
tile's synthesis (the stamp hashes the file list that the flow prints) and
emptied the tile's synthesis folder. The tile's synthesis ran again, and its
netlist is byte for byte that of the two earlier builds of the same scripts.
The mend below changes ``flow/mlse_top.mk``, which the top's synthesis stamp
hashes, so the top's synthesis ran again too; its netlist is byte for byte
that of the 992ddda build. The databases after these stages were kept, their
inputs' content being unchanged, with their dates set in stage order; a
``make`` of both levels' final targets then had nothing to do.

Mend (this commit's ``flow/mlse_top.mk``): the two rules follow a content
stamp of the script (``stamps/limits.sha``), and a file whose content comes
out the same keeps its date. Because the top's synthesis stamp hashes
``flow/mlse_top.mk``, the first ``make`` after this change builds the top
again from its synthesis; the figures below are of the build before it.

Sign-off
--------

The tile's ``signoff`` (``-j 4``, 27 minutes) ends ``SIGNOFF PASS
mlse_tile: 27 passed``, the figures of ``runs/signoff.csv`` unchanged. The
top's ``signoff run signoff/mlse_top.toml --record -j 12`` (40 minutes,
beside the own checks) ends:

.. code-block:: text

   SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   pass  slack:setup/func/SS: 0.01 ns (at least 0), u_ref_table.ref_level[28]$_SDFF_PN1_/QN to u_mode_ctrl.auto_dfe$_SDFFE_PN0P_/D
   pass  slack:hold/func/SS: 0.00687 ns (at least 0), u_ref_table.ref_level[32]$_SDFF_PN1_/QN to u_broadcast_west.ref_level[32]$_DFF_P_/D
   pass  slack:hold/func/FF: 0.00338 ns (at least 0), input_data[461]$_DFF_P_/QN to u_monitor.c1_acc[1]$_SDFFE_PN0P_/SI
   pass  clocks:port_skew/func/FF/core_clk: 0.030699 ns (at most 0.045175), dec_data[148]$_DFF_P_/CLK at 0.5472, mean 0.5165; 0 of 1650 port registers over
   pass  clocks:slew/func/TT: 45.159 ps (at most 60), u_apb_slave.prdata[31]$_SDFFCE_PP0P_/CLK; 0 of 3724 pins over
   pass  electrical:slew/func/SS: 0 pins over; worst u_passthrough.data_out[378]$_DFF_P_/D 0.2911 ns (at most 0.32)
   pass  power:total: 515.5 mW on the run test=trellis, mode func, corner TT
   fail  ir:drop/VDD: 5.5407 % (at most 1.6), 38.8 mV at g_tile[12].u_tile (556.22, 139.32)
   fail  ir:drop/VSS: 5.701 % (at most 1.6), 39.9 mV at g_tile[15].u_tile (688.416, 139.32)
   pass  drc:deck: ran 258 rules
   pass  levels:mlse_tile: build/signoff/mlse_tile/report.json says PASS

Setup func +10.0 / +133.0 / +193.7 ps (SS/TT/FF), shift +98.2 / +326.9 /
+440.8 ps; hold +6.9 / +8.6 / +3.4 ps in both modes; TNS 0. Port skew of
``core_clk`` 30.3 / 25.4 / 30.7 ps, mean arrival 775.6 ps at SS. 30,594
placed cells of the top, 4,161.1 um2; 515.5 mW, of which 478.2 mW in the
tiles (sixteen times 29.89 mW). DRC, LVS (the top's supply stacks on the
tile's new straps among it), routing and the 12 goals pass; the top's
figures in ``runs/signoff.csv`` are this run's.

The drop item stays open as a ``tool:`` row in ``signoff/pending``: the
worst nodes lie on the tiles' centre line (y = 139.32 um), where the tool
applies each tile's current. The stand-in, ``make ir-check`` with each
tile's current along its straps, on the same power tables:

.. code-block:: text

   ir_check: VDD worst at the tiles' straps 4.81 mV (0.687%) at supply_tap_VDD_29397 (346.6680, 267.8310)
   PASS ir_check VDD 7.35 mV, 1.050% of 0.7 V (at most 1.6%)
   ir_check: VSS worst at the tiles' straps 5.61 mV (0.801%) at supply_tap_VSS_13151 (706.4760, 16.1880)
   PASS ir_check VSS 5.61 mV, 0.801% of 0.7 V (at most 1.6%)

Own checks
----------

Run by ``make -k check-final clock-report scan-final reset-final
flat-timing netlist-handover views`` beside the top's ``signoff`` (78
minutes); all pass:

- ``check_final`` of both levels: tile utilization 57.9%, SLVT 25.5% of the
  tile's and 9.1% of the top's cells; outline 717.984 x 288.360 um, 16 tiles
  on their grid, channels 6.48 um.
- Clock report: the top's registers see the latest rising edge at SS at
  790.4 to 857.5 ps and the tiles' registers at 851.2 to 875.2 ps; the
  earliest at FF at 468.8 to 514.5 ps and 464.1 to 474.3 ps.
- Scan shift through all 36 chains of the top (60,044 flops, 1,376 s) and
  both chains of the tile; the four-state reset simulation, three seeds.
- Flat timing with all sixteen tiles (``FLAT TIMING PASS``): setup +10.0 ps
  in the top, +14.7 ps into a tile, +31.0 ps inside a tile at SS; hold
  +3.4 ps at FF; no pin over its slew limit.
- The bench's 18 runs on the final netlists (707,458 cells), ``FIGURE``
  lines as in the RTL.
- ``make views``: both levels' views written with the block's OCV and read
  back, 60 of 60 items pass. Clock-to-output of the model against the
  earliest path (notes): 31.4 ps at SS and 20.0 ps at FF at ``scan_out[0]``,
  18.7 and 11.6 ps at ``pslverr``. The integration notes' tables of
  reference pins, insertion delays and port arcs are read from these views.

Power and drop by detector mode
-------------------------------

The top's ``signoff run signoff/mlse_top.MODE.toml --only power,ir`` on the
tile's run of the same mode (``-D tile_report``), then ``make ir-check`` on
both levels' power tables of the mode, as ``make power-modes`` runs them;
the tile's runs are those of the tile of c2d1c5a in the earlier record.

==========================  ========  ==========  =================  ==========
Mode                        Tile      Top cells   Stand-in drop,     Block
                                                  VDD / VSS
==========================  ========  ==========  =================  ==========
Steady trellis operation    29.89 mW  37.3 mW     1.050% / 0.801%    515.5 mW
Handover workload           18.70 mW  36.8 mW     1.004% / 0.576%    336.0 mW
DFE alone                   5.61 mW   36.7 mW     0.963% / 0.503%    126.5 mW
==========================  ========  ==========  =================  ==========

As in the earlier builds, the top's runs of the handover and DFE modes give
a macro power of 0 mW, so their own drop items (1.085% / 0.511% and
1.081% / 0.508%, both passing) are the top's cells alone; the block's
power there is the top's cells plus sixteen tiles, and the drop is the
stand-in's.

Not checked
-----------

- The mend of the slew-limit rules was not run through a whole build: the
  first ``make`` after it rebuilds the top from its synthesis. A ``make``
  of the top's placement from the committed files runs in ``.ci/run``.
- The top's drop by the sign-off tool with each tile's current along its
  straps: the tool has no such input (the ``tool:`` row).
