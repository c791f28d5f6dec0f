# Rowanberry-MLSE

Rowanberry-MLSE is the PAM4 symbol detector of one 106.25-GBd receive lane:
every 903.5 ps core cycle it takes 96 equalized 7-bit symbols and gives their
96 Gray-coded decisions 21 cycles later. Sixteen identical tiles decide six
symbols each with a 4-state sequence detector (MLSE) and a one-tap DFE
fallback. A control top splits the bus into windows, estimates the channel
tap by sign-sign LMS, picks the detector with a hitless handover, and carries
a 392-bit transmit pass-through. It is hardened on ASAP7 in two levels,
`mlse_tile` (placed 16 times) and `mlse_top`.

![Routed top, M6 and M7 (commit 144d143, on the tile of d5cf3b8)](runs/mlse_top_routed.png)

![Routed tile (commit d5cf3b8)](runs/mlse_tile_routed.png)

## Status

**Release run of 0063716 (clean checkout, `make -j2 -k signoff`, then
`signoff run --release` at each level), first results.** The tile repeated
the tile of d5cf3b8 byte for byte in its views and ends `SIGNOFF PASS` in
`make signoff`, but `SIGNOFF FAIL` at the release on the mutants item
alone: at a release only the design's own bench counts, and the tile's own
bench (the top's bench, through tile 0) catches 11 of 20 control-logic
mutants, against 14. The top reached its final files in 3.4 hours (one
hold round routed, not two), with setup +4.6 ps and hold +2.5 ps by the
final stage's own measure. Its `signoff` runs and the own checks had not
ended when this was written; the figures below are still those of the
earlier runs that they name. See the [release
record](runs/2026-12-27-release-1.0.rst).

The RTL is frozen at commit 54863fc (see the specification's last section),
with one change allowed after the freeze: `dec_valid` takes the west reset
branch (39d72ba, from a setup miss of the second routed top). Both levels
are built by `make` from committed files and have run the whole `signoff`.
The tile is signed off; the top is **not**, so the design is **not signed
off**.

The tile (scripts of d5cf3b8, built by `make tile-views` from an empty
folder, [tile record](runs/2026-12-26-tile-rebuilt.rst)) ends `SIGNOFF
PASS`: setup +19.8 / +109.6 / +144.6 ps and hold +14.3 / +8.4 / +3.5 ps at
SS/TT/FF, port-register skew 35.8 / 28.9 / 25.0 ps, clock-pin slew
36.5 ps, drop 0.261% (VDD) and 0.208% (VSS), DRC, LVS, routing,
equivalence, gate-level simulation, coverage and mutants, with its figures
in `runs/signoff.csv`. check_final, the clock report and scan shift pass on
it. It takes about 80 minutes, its routes on 14 threads.

The top was built by `make top-final` on that tile's views with the scripts
of 709c495 to 144d143 ([top record](runs/2026-12-26-top-fewer-routes.rst),
which lists the stages that each ran). Its flow
stages now read the tile's views with a slew limit of 250 ps on each tile
input: the view sets none, and on the top before (740722e) 369 tile pins had
routed over 320 ps, which two hold rounds then repaired. It is routed and
then finished on its routed database by an eco stage (slew, slow clock
leaves and clock wires, hold in both modes, then a new detailed route), a
balance by threshold voltage alone, and a hold stage in rounds (two routes
here, the first run twice after the router stopped on a pin without an
access point); the final stage balances the clock once more and gives the
paths into the tiles their 60 ps of setup back by Vt swaps. The top took
4.5 hours (4.9 before), 3.7 without the second run of the first hold
round. Its `signoff` run ends `SIGNOFF OPEN` on the tool's drop item
alone (28 items pass, recorded in `runs/signoff.csv`): setup at every
corner in both modes (+4.6 / +164.1 / +220.0 ps at SS/TT/FF, shift +99.3 ps
at SS), hold (+8.5 / +6.8 / +2.3 ps), port-register skew (33.5 / 25.6 /
41.3 ps), clock-pin slew (37.0 ps at TT), the electrical limits (worst slew
296.3 ps at SS), DRC (0), LVS, routing, equivalence, gate-level
simulation, coverage, mutants and power (333.9 mW).

The top's static drop at the tiles is an open item of the tool (its solver
applies each tile's current at the tile's centre line, still so with
signoff 1.6d, tried again on this top: 4.27% on VDD and 3.55% on VSS). The project's own analysis
with each tile's current along its straps (`make ir-check`,
[record](runs/2026-12-24-top-ir-standin.rst)) stands in for it: 1.02% (VDD)
and 0.61% (VSS) on this top against 1.6%, which with the tile's 0.261% is under 2%.

The project's own checks on the final files of the top pass: check_final,
the clock report, flat timing of the top with all sixteen tiles (setup
+4.6 ps at SS, +12.9 ps on the worst path into a tile, hold +2.3 ps at FF,
no pin over its slew limit, the tiles' insides included), scan shift
through all 36 chains, the four-state reset simulation, the bench's handover run on the netlists
(16 runs with the RTL's FIGURE lines, 10 handovers each way in 48,000
cycles),
`make ir-check` and the hand-off views of both levels, built by `make
views` from copies of the final folders and read back (the top record says
why). On the tile they ran last on d5cf3b8.

`make -j2 -k signoff` from a clean checkout has not been run to
completion. By the 144d143 top's stage times it takes about 6.7 hours: the
tile's 80 minutes, the top's 4.5 hours with the tile's `signoff` beside it,
and the top's `signoff` of about 75 minutes beside the own checks (5.9 hours
without the second run of a hold round). That is over the 4.5 hours that
such a run may take. Each route of the top costs two sweeps of the router
over the whole die, 35 to 54 minutes whatever it carries. Since 3bd07fb the
top's stages up to its detailed routing read the tile's views after its
detailed routing, and so run beside the tile's post-route stages; each hold
round looks for hold after its repeaters; the top's `signoff` runs on 12
threads. A top built with those scripts (82ff089 for its hold stage) took
4.0 hours to its final files (its second hold round routed for three
slew nets and no hold miss, on a machine that ran about a quarter slower
than in the 144d143 run),
with setup +4.0 ps at SS, hold +2.5 ps at FF and port registers within
40.8 ps of their mean at FF by the final stage's own measure; by its
stage times `make -j2 -k signoff` would take about 5.3 hours
([record](runs/2026-12-27-top-beside-tile.rst)). Its `signoff` run (47
minutes on 12 threads, recorded in `runs/signoff.csv`) also ends
`SIGNOFF OPEN` on the tool's drop item alone, with setup +4.0 / +173.2 /
+219.4 ps, hold +10.6 / +11.1 / +2.5 ps, port skew 38.7 ps and DRC 0; flat
timing, check_final, the clock report, the views, scan shift and the reset
simulation pass on it. The figures above are those of the 144d143 top,
whose own checks ran in full.

Earlier tops (the sixth pass of 6ef179c, the clean clone of 2fffe78) stood
on the tile of fc9d55b, whose placement had a mirroring pass that does not
repeat from run to run; `make` can rebuild neither now. Their records stay
in [runs/](runs/README.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 96 symbols per cycle | 96 | bench `workload`, 91d81e6 |
| Latency, MLSE and DFE | at most 19 + LOOKAHEAD = 23, equal in both modes | 21 and 21 | bench `workload`, 91d81e6 |
| Handovers in one run of at most 50,000 cycles | 10 each way, bit-exact | 10 and 10 in 48,000 cycles | bench `workload`, 91d81e6 |
| Look-ahead depth | 4 to 8 | 4 | [depth sweep](runs/2026-12-23-depth-sweep.rst), be6bde4 |
| Tile cells | about 42,000 (specification, Size) | 42,117 routed | [tile record](runs/2026-12-26-tile-rebuilt.rst), d5cf3b8 |
| Tile setup / hold, routed, extracted | 0 ps or better | +19.8 ps (SS), +109.6 (TT), +144.6 (FF) / +14.3 ps (SS), +8.4 (TT), +3.5 (FF) | tile record, `signoff` PASS, d5cf3b8 |
| Top setup / hold, routed, extracted | 0 ps or better | +4.6 ps (SS), +164.1 (TT), +220.0 (FF) / +8.5 ps (SS), +6.8 (TT), +2.3 (FF), both modes | [top record](runs/2026-12-26-top-fewer-routes.rst), `signoff` OPEN (drop item of the tool), 144d143 |
| Outline | about 2.5:1, long side east-west | 717.984 x 288.36 um, 2.49:1 | `flow/common/outline.tcl` |
| Channels between tiles | at most 12 um | 6.48 um | `flow/mlse_top/check_final.tcl`, 144d143 |
| Tile utilization | 58% | 57.8% routed | `flow/mlse_tile/check_final.tcl`, d5cf3b8 |
| SLVT share | at most 35% per level | tile 25.2%, top 9.9% of cells, routed | check_final, d5cf3b8 and 144d143 |
| Tile static IR drop | at most 0.4% | 0.261% (VDD), 0.208% (VSS) | tile record, d5cf3b8 |
| Tile DRC, LVS | clean | clean | tile record, d5cf3b8 |
| Tile clock | port skew at most 45 ps, pin slew at most 60 ps (TT) | registers 287.7 to 357.2 ps (SS), port skew 35.8 / 28.9 / 25.0 ps (SS/TT/FF), slew 36.5 ps | tile record, d5cf3b8 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | top's `signoff` run, 144d143 |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (with the tile bench) | tile's `signoff` run, d5cf3b8 |
| Coverage | 90% lines and branches | 100% and 100% (tile), 99.7% and 99.2% (top) | `signoff` runs, d5cf3b8 and 144d143 |
| Top static IR drop | at most 1.6% | tool item (4.27% VDD, 3.55% VSS, current at the tiles' centre line); own analysis 1.02% VDD, 0.61% VSS | [IR stand-in](runs/2026-12-24-top-ir-standin.rst), top record, 144d143 |
| Top DRC, LVS, routing | clean | clean (0 DRC violations), 0 router violations, power 333.9 mW | top record, 144d143 |
| Top clock | port skew at most 45 ps, pin slew at most 60 ps (TT) | latency 757 ps, port skew 33.5 / 25.6 / 41.3 ps (SS/TT/FF), slew 37.0 ps | top record, 144d143 |
| Top slew | at most 320 ps | 296.3 ps worst at SS in the top alone; flat timing: no pin over, the tiles' insides included | top record, 144d143 |

What is open is listed in `signoff/pending` and `tb/pending` where the
`signoff` command runs, and in [runs/](runs/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mlse_pkg.sv` sets `LOOKAHEAD` |
| `tb/` | self-checking top-level testbench with its behavioural model |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | model unit tests, the depth harness, scan shift and reset simulations |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis configurations and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, budgets, floorplan, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, and Python 3 with pytest.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, the RTL at depths 4, 6 and 8 against the
model's vectors, the four-state reset simulation, `signoff run --only
lock,design,bench` at both levels, coverage and mutants, the tile's flow
through placement with its floorplan and scan check and a scan shift
simulation, and `signoff run --early` at both levels.

`make` builds both levels through placement from the committed files into
`build/`. Each stage saves a database and reruns only when the content of its
inputs changes. `make top-final` carries both levels to GDS (about 5.8 hours on this
machine's 15 cores: the tile's 80 minutes and, in the last run, the top's
4.5 hours, most of it in the routers).

    make -j2 -k signoff

rebuilds both levels to GDS, with the tile's Vt-swap and slew-split stage
and the top's stages on its routed database (the eco stage: slew, slow
clock leaves, repeaters on slow clock wires and hold in both modes, then a
new detailed route; the Vt balance of the clock and of setup and hold; the
hold stage in rounds of one route each until its extracted result holds;
the final stage, which balances the clock once more and gives the paths
into the tiles their setup margin back by Vt swaps). The top's flow stages
read the tile's views with a slew limit on each tile input
(`flow/mlse_top/tile_limits.py`). With `-j2` the tile's `signoff` runs
beside the top's flow and the own checks beside the top's `signoff`. It
runs `signoff` on the tile and then the top, and runs the project's own checks: the final-database checks
(`flow/*/check_final.tcl`), the clock tree figures
(`flow/common/clock_report.tcl`), scan shift through every chain and the
four-state reset simulation on the final netlists, flat timing of the top
with all sixteen tiles (`flow/common/flat_timing.sh`), the bench's runs on
the final netlists (`tests/netlist/run.sh`), the top's static drop with the
tiles' current along their straps (`make ir-check`, after the top's
`signoff`), and the hand-off views of both levels (`make views`, see
[integration notes](doc/integration.rst)), each read back and held to its
layout.
