# Rowanberry-MLSE

Rowanberry-MLSE is the PAM4 symbol detector of one 106.25-GBd receive lane:
every 903.5 ps core cycle it takes 96 equalized 7-bit symbols and gives their
96 Gray-coded decisions 21 cycles later. Sixteen identical tiles decide six
symbols each with a 4-state sequence detector (MLSE) and a one-tap DFE
fallback. A control top splits the bus into windows, estimates the channel
tap by sign-sign LMS, picks the detector with a hitless handover, and carries
a 392-bit transmit pass-through. It is hardened on ASAP7 in two levels,
`mlse_tile` (placed 16 times) and `mlse_top`.

![Routed top, M6 and M7 (build of 9b156a3, on the tile with edge straps)](runs/mlse_top_routed.png)

![Routed tile with the VDD edge straps (build of c2d1c5a, the tile scripts of 90c1fe8)](runs/mlse_tile_routed.png)

## Status

The RTL is frozen at commit 54863fc (see the specification's last section),
with one change allowed after the freeze: `dec_valid` takes the west reset
branch (39d72ba, from a setup miss of the second routed top).

**The design is not signed off**: the top ends `SIGNOFF OPEN` on the
sign-off tool's drop item alone, a `tool:` row in `signoff/pending`, whose
stand-in passes. Release 1.0 (commit 0063716, below) is the last release.
The figures in this section come from one build: the tile of c2d1c5a (tile scripts of
90c1fe8, with VDD edge straps) and the top of 9b156a3 on it, with
`signoff` run at a24f3df ([run
record](runs/2026-12-29-top-on-edge-strap-tile.rst)). The later d616b1e
changes only how `make` dates the tile's views with slew limits; since the
top's synthesis stamp hashes `flow/mlse_top.mk`, the first `make` after it
builds the top again from its synthesis.

- **Power and drop are judged at steady trellis operation.** The trellis is
  the detector after every core reset and on any channel whose count stays
  above `THRESH_LO`, so the bench has a run that holds it (`+test=trellis`,
  a valid window in every cycle), and `[power]` of both levels reads it.
  `signoff/NAME.handover.toml` and `NAME.dfe.toml` give power and drop in
  the other modes (`make power-modes`).
- **Tile: `SIGNOFF PASS`** (`make signoff`'s run, figures in
  `runs/signoff.csv`), with a VDD strap on M5 1.212 um from each side:
  29.89 mW at steady trellis operation, drop 0.234% (VDD) and 0.211% (VSS)
  against 0.4%, setup +23.8 ps and hold +14.1 ps at SS, hold +3.4 ps at
  FF. The drop stays under 0.4% in every detector mode: 0.180% / 0.173%
  on the handover workload (18.70 mW), and 0.175% / 0.173% with the DFE
  alone (5.61 mW), which missed (0.461% on VDD) on the tile without the
  straps, where the east ends of the VDD rails were fed from one side
  only. The first grid attempt (78ff4df, denser straps)
  missed setup by 77.5 ps and was reverted; its scripts run at that commit.
- **Top: `SIGNOFF OPEN`** (28 passed; open: the drop item, a `tool:` row):
  setup +10.0 ps at SS, hold +6.9 ps at SS and +3.4 ps at FF, port skew
  30.7 ps at FF, clock-pin slew 45.2 ps, DRC and LVS clean, 515.5 mW at
  steady trellis operation. The tool reads a drop of 5.54% (VDD) and 5.70%
  (VSS) at the tiles' centre lines; the stand-in `make ir-check`, with each
  tile's current along its straps, passes in every mode (1.050% / 0.801%
  at steady trellis operation). Flat timing with all sixteen tiles, scan
  through all 36 chains, the reset simulation and the bench's 18 runs on
  the final netlists pass.
- **Timing models carry the block's 5% OCV** on every check arc and on the
  clock tree paths, at both levels; the delay arcs take the chip's own
  derate. The read-back (`make views`) holds each model, timed with a
  chip's derates, to the netlist timed with the block's; the views of this
  build pass it (60 of 60). The top's models of the 992ddda build written
  by the release's script fail the same check by up to 247.8 ps of setup
  (`scan_en`) and 51.6 ps of hold (`scan_in`).

## Release 1.0

The last build of both levels: a clean clone of 0063716, with an empty
`build/` and `HOME`, ran `make -j2 -k signoff`, and `signoff run --release`
ran at each level on its results ([release
record](runs/2026-12-27-release-1.0.rst)).

What is signed off: the tile, by `make signoff`'s `signoff` run (`SIGNOFF
PASS`), not by the release bars.

What is not, with its figure and cause:

| Item | Figure | Cause, and what stands in |
|---|---|---|
| Tile, release: mutants in control logic by the design's own bench | 11 of 20 (at least 14); 29 of 30 over all modules | The tile's own bench is the top's; the tile's bench, which catches all 20, does not count at a release. A better test is open: the top's bench driving a tile reset apart from the top's, `test_mode` in a functional run and a reference change without a load, or the tile's bench as the tile's own. Not tried. |
| Top: static drop at the tiles (`mlse_top:ir:drop/*`, a `tool:` row in `signoff/pending`) | 4.27% (VDD), 3.55% (VSS) against 1.6% | The tool applies each tile's current at its centre line. Stand-in: `make ir-check` with each tile's current along its straps, 1.00% (VDD) and 0.66% (VSS), PASS. |
| Top: `levels` in `make signoff` | FAIL, reading the tile's release run | The release procedure wrote the tile's release run under `build/`; run alone with it moved away, `levels` passes. |
| Top, release | FAIL, 28 passed: the drop item and `levels` (the tile's release) | Nothing may be open at a release; the drop item is, and the tile fails its release. |
| `make -j2 -k signoff` wall time | 5.3 hours (18,975 s) against 4.5 hours | Three detailed routes of the top (its own, the eco stage's and hold round 1's), each of which sweeps the whole die twice, and the global route stage's hold repair (about 30 minutes). |

Weaknesses of the release (the present build's are in the integration
notes, Open items): the top's port registers are 37.5 ps from their mean at FF
against 45.2 ps; the top's setup margin at SS is 4.6 ps; the tile's
routed shift SDC leaves +0.01 ps of shift hold at SS (integration notes,
Open items). `tb/pending` has no rows.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 96 symbols per cycle | 96 | top's `signoff` bench, release run, 0063716 |
| Latency, MLSE and DFE | at most 19 + LOOKAHEAD = 23, equal in both modes | 21 and 21 | same |
| Handovers in one run of at most 50,000 cycles | 10 each way, bit-exact | 10 and 10 in 48,000 cycles | same |
| Look-ahead depth | 4 to 8 | 4 | [depth sweep](runs/2026-12-23-depth-sweep.rst), be6bde4 |
| Tile cells | about 42,000 (specification, Size) | 42,304 routed | tile's `signoff` PASS, c2d1c5a |
| Tile setup / hold, routed, extracted | 0 ps or better | +23.8 ps (SS), +105.8 (TT), +143.1 (FF) / +14.1 ps (SS), +9.0 (TT), +3.4 (FF), TNS 0 | tile's `signoff` PASS, c2d1c5a |
| Top setup / hold, routed, extracted | 0 ps or better | func +10.0 ps (SS), +133.0 (TT), +193.7 (FF), shift +98.2 ps (SS) / +6.9 ps (SS), +8.6 (TT), +3.4 (FF), both modes, TNS 0 | top's `signoff`, build of 9b156a3 (tile of c2d1c5a) |
| Outline | about 2.5:1, long side east-west | 717.984 x 288.36 um, 2.49:1 | check_final, build of 9b156a3 (tile of c2d1c5a) |
| Channels between tiles | at most 12 um | 6.48 um | check_final, build of 9b156a3 (tile of c2d1c5a) |
| Tile utilization | 58% | 57.9% routed | tile's `signoff` PASS, c2d1c5a |
| SLVT share | at most 35% per level | tile 25.5%, top 9.1% of cells, routed | check_final, build of 9b156a3 (tile of c2d1c5a) |
| Tile static IR drop, steady trellis operation | at most 0.4% | 0.234% (VDD), 0.211% (VSS) at 29.89 mW | tile's `signoff` PASS, c2d1c5a ([record](runs/2026-12-28-edge-straps-and-top-models.rst)) |
| Tile static IR drop, handover workload | at most 0.4% | 0.180% (VDD), 0.173% (VSS) at 18.70 mW | `signoff/mlse_tile.handover.toml --only power,ir`, c2d1c5a |
| Tile static IR drop, DFE alone | at most 0.4% | 0.175% (VDD), 0.173% (VSS) at 5.61 mW (0.461% on VDD without the edge straps, d14a1b2) | `signoff/mlse_tile.dfe.toml --only power,ir`, c2d1c5a |
| Block power by mode | - | steady trellis operation 515.5 mW (the top's `signoff`: 37.3 mW own, 478.2 mW tiles), handover workload 336.0 mW, DFE alone 126.5 mW (the top's own 36.8 and 36.7 mW and sixteen times the tile's run of the mode) | build of 9b156a3 (tile of c2d1c5a) |
| Tile DRC, LVS | clean | clean | tile's `signoff` PASS, c2d1c5a |
| Tile clock | port skew at most 45 ps, pin slew at most 60 ps (TT) | port skew 35.3 / 31.8 / 29.6 ps (SS/TT/FF), slew 37.2 ps | same |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | top's `signoff`, release run, 0063716 |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 with the tile's bench (d14a1b2 and the release run); 29 of 30, 11 of 20 by its own bench alone (the release bar) | tile's `signoff`, d14a1b2; `--release`, release run, 0063716 |
| Coverage | 90% lines and branches | 100% and 100% (tile), 99.7% and 99.2% (top) | `signoff`, release run, 0063716 |
| Top static IR drop, by mode | at most 1.6% | own analysis (`make ir-check`): steady trellis 1.050% (VDD), 0.801% (VSS); handover workload 1.004%, 0.576%; DFE alone 0.963%, 0.503%; the tool item reads 5.54% and 5.70% at steady trellis operation (a `tool:` row) | build of 9b156a3 (tile of c2d1c5a) |
| Top DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations | top's `signoff`, build of 9b156a3 (tile of c2d1c5a) |
| Top clock | port skew at most 45 ps, pin slew at most 60 ps (TT) | latency 775.6 ps (SS mean), port skew 30.3 / 25.4 / 30.7 ps (SS/TT/FF), slew 45.2 ps | same |
| Top slew | at most 320 ps | 291.1 ps worst at SS; flat timing: no pin over, the tiles' insides included | same, and flat timing |

What is open is listed in `signoff/pending` and `tb/pending` where the
`signoff` command runs, and in [runs/](runs/README.rst), which also holds
the records of the earlier tops.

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
inputs changes. `make top-final` carries both levels to GDS (about 4 hours on this
machine's 15 cores in the release run: the tile's 30 minutes to the views
that the top's flow reads, then the top's 3.4 hours beside the rest of the
tile's flow, most of it in the routers).

    make -j2 -k signoff

(5.3 hours in the release run) rebuilds both levels to GDS, with the tile's Vt-swap and slew-split stage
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

    make power-modes

runs power and drop of both levels in the handover workload and with the
DFE alone, after the top's `signoff` (each level's
`signoff/NAME.handover.toml` and `NAME.dfe.toml`, the top on the tile's run
of the same mode), and the top's own drop analysis on their power tables.
