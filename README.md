# Rowanberry-MLSE

Rowanberry-MLSE is the PAM4 symbol detector of one 106.25-GBd receive lane:
every 903.5 ps core cycle it takes 96 equalized 7-bit symbols and gives their
96 Gray-coded decisions 21 cycles later. Sixteen identical tiles decide six
symbols each with a 4-state sequence detector (MLSE) and a one-tap DFE
fallback. A control top splits the bus into windows, estimates the channel
tap by sign-sign LMS, picks the detector with a hitless handover, and carries
a 392-bit transmit pass-through. It is hardened on ASAP7 in two levels,
`mlse_tile` (placed 16 times) and `mlse_top`.

![Placed top: sixteen tiles in one row under the north strip](runs/mlse_top_placed.png)

## Status

The RTL, the reference model and the testbench are complete at the chosen
look-ahead depth of 4. Both levels are placed at 903.5 ps. The tile has been
routed to GDS once and run through the whole `signoff`: DRC, LVS, routing,
equivalence and gate-level simulation pass, while setup at SS (-102.9 ps),
slew, IR drop (0.58% against 0.4%) and the tile-level control mutants miss
([tile routed](runs/2026-12-24-tile-routed.rst)). The top has no clock tree
or routing yet. The RTL is not frozen. The design is **not signed off**.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 96 symbols per cycle | 96 | bench `workload`, b6484e2 |
| Latency, MLSE and DFE | at most 19 + LOOKAHEAD = 23, equal in both modes | 21 and 21 | bench `workload`, b6484e2 |
| Handovers in one run of at most 50,000 cycles | 10 each way, bit-exact | 10 and 10 in 48,000 cycles | bench `workload`, b6484e2 |
| Look-ahead depth | 4 to 8 | 4 | [depth sweep](runs/2026-12-23-depth-sweep.rst), be6bde4 |
| Tile cells | about 28,000 planned, at most 56,000 | 41,117 placed | [tile placed](runs/2026-12-24-tile-placed.rst), b1baac1 |
| Tile setup slack at SS, placed, ideal clocks | -45 ps or better at this stage | +0.6 ps | [tile placed](runs/2026-12-24-tile-placed.rst), b1baac1 |
| Top setup slack at SS, placed, ideal clocks | -45 ps or better at this stage | -9.8 ps (TNS -12.2 ps) | [top placed](runs/2026-12-24-top-placed.rst), c48f319 |
| Outline | about 2.5:1, long side east-west | 717.98 x 288.36 um, 2.49:1 | `flow/common/outline.tcl`, b1baac1 |
| Channels between tiles | at most 12 um | 6.48 um | `flow/mlse_top/check_placed.tcl`, c48f319 |
| Tile utilization | 58% | 56.4% placed | [tile placed](runs/2026-12-24-tile-placed.rst), b1baac1 |
| SLVT share | at most 35% per level | tile 25.2%, top 9.4% | tile b1baac1, top c48f319 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 100% | `signoff --only mutants`, b6484e2 |
| Coverage | 90% lines and branches | 99.6% lines, 99.2% branches | `signoff --only coverage`, b6484e2 |
| Tile setup and hold with parasitics, routed | 0 ps or better at SS and FF | setup -102.9 ps at SS, hold +0.7 ps at FF | [tile routed](runs/2026-12-24-tile-routed.rst) |
| Tile static IR drop | at most 0.4% | 0.58% | [tile routed](runs/2026-12-24-tile-routed.rst) |
| Tile DRC and LVS | clean | clean | [tile routed](runs/2026-12-24-tile-routed.rst) |
| Top with parasitics, IR drop, DRC, LVS | see `signoff/*.limits.toml` | not run yet | |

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
inputs changes.
