# Rowanberry-MLSE build
SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3

include flow/mlse_tile.mk
include flow/mlse_top.mk
include flow/ir_check.mk
include flow/handoff.mk

.PHONY: all test ci model-test lookahead-test reset-test scan-test-tile check-placed check-placed-top signoff-early \
  top-place-early bench mutants clean

# Before the tile is routed, the top is synthesized and placed on the placed
# tile's early views.
EARLY_VIEWS := build/mlse_tile/views_placed

# every result from committed files
all: tile-place tile-views top-place

# the README's test command, as CI runs it
test: ci

ci: model-test lookahead-test reset-test bench mutants tile-place check-placed scan-test-tile signoff-early top-place-early check-placed-top

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

lookahead-test:
	bash tests/lookahead/run.sh

reset-test:
	bash tests/reset_x/run.sh

bench:
	signoff run signoff/mlse_tile.toml --only lock,design,bench --out build/signoff/ci_tile -j 8
	signoff run signoff/mlse_top.toml --only lock,design,bench --out build/signoff/ci_top -j 8

mutants:
	signoff run signoff/mlse_top.toml --only coverage,mutants --out build/signoff/ci_mutants -j 8

check-placed: tile-place
	openroad -exit -no_init flow/mlse_tile/check_placed.tcl

scan-test-tile: tile-place
	bash tests/scan/run.sh mlse_tile $(TILE_PLACED_ODB)

signoff-early: tile-views-placed
	$(MAKE) top-synth TOP_PRELIM_TILE_VIEWS=$(EARLY_VIEWS)
	signoff run signoff/mlse_tile.toml --early $(TILE_PLACED_ODB) --out build/signoff/early_tile -j 8
	signoff run signoff/mlse_top.toml -D tile_views=$(EARLY_VIEWS) --early $(TOP_SYNTH_NETLIST) \
	  --out build/signoff/early_top -j 8

top-place-early: tile-views-placed
	$(MAKE) top-place TOP_PRELIM_TILE_VIEWS=$(EARLY_VIEWS)

check-placed-top: top-place-early
	openroad -exit -no_init flow/mlse_top/check_placed.tcl

# Sign-off
# Both levels to GDS, the signoff command at each (tile first, since the top
# reads the tile's run), then the project's own checks. Run with -k so that
# one miss does not hide the rest, and with -j2, so that the tile's signoff
# runs beside the top's flow and the own checks beside the top's signoff.
# Beside the top's flow the tile's signoff takes 4 threads (with a route of
# the top's 14 that is 18 on the machine's 15 cores, against 22 with 8); the
# top's signoff, beside the own checks of 1 to 4 threads each, takes 12:
# its DRC deck runs one window a thread, and on 8 its 418 windows took 67 of
# the run's 73 minutes (top of 144d143).
SIGNOFF_JOBS ?= 12
TILE_SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record writes both levels' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
TILE_FINAL_V := $(TILE_FINAL)/6_final.v
TOP_FINAL_V  := $(TOP_FINAL)/6_final.v

.PHONY: signoff signoff-tile signoff-top own-checks check-final clock-report scan-final reset-final \
  flat-timing netlist-handover top-ir-check

signoff: signoff-tile signoff-top own-checks views

signoff-tile: tile-final
	signoff run signoff/mlse_tile.toml $(SIGNOFF_FLAGS) --out build/signoff/mlse_tile -j $(TILE_SIGNOFF_JOBS)

signoff-top: top-final signoff-tile
	signoff run signoff/mlse_top.toml $(SIGNOFF_FLAGS) --out build/signoff/mlse_top -j $(SIGNOFF_JOBS)

# Power and drop in the other detector modes
# Each level runs as in its sign-off run but for the activity: the whole
# handover workload, or its stretch of the DFE alone. The top takes the
# tile's run of the same mode, and the stand-in of the top's drop reads both.
# A miss in one mode does not stop the others; the target fails at the end.
POWER_MODES := handover dfe
POWER_MODES_OUT := build/power_modes
.PHONY: power-modes
power-modes: signoff-top
	status=0; for mode in $(POWER_MODES); do \
	  signoff run signoff/mlse_tile.$$mode.toml --only power,ir --out $(POWER_MODES_OUT)/mlse_tile.$$mode \
	    -j $(TILE_SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/mlse_top.$$mode.toml --only power,ir \
	    -D tile_report=$(POWER_MODES_OUT)/mlse_tile.$$mode/report.json \
	    --out $(POWER_MODES_OUT)/mlse_top.$$mode -j $(SIGNOFF_JOBS) || status=1; \
	  IR_CHECK_TOP_POWER=$(POWER_MODES_OUT)/mlse_top.$$mode/power/instances.tsv \
	    IR_CHECK_TILE_POWER=$(POWER_MODES_OUT)/mlse_tile.$$mode/power/instances.tsv \
	    $(MAKE) ir-check IR_CHECK_BUILD=$(POWER_MODES_OUT)/ir.$$mode || status=1; \
	done; exit $$status

own-checks: check-final clock-report scan-final reset-final flat-timing netlist-handover top-ir-check

# The top's drop with the tiles' current along their straps reads both levels'
# signoff power tables.
top-ir-check: signoff-top
	$(MAKE) ir-check

check-final: tile-final top-final
	openroad -exit -no_init flow/mlse_tile/check_final.tcl
	openroad -exit -no_init flow/mlse_top/check_final.tcl

clock-report: tile-final top-final
	for level in mlse_tile mlse_top; do for corner in ss ff; do \
	  CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner openroad -exit -no_init flow/common/clock_report.tcl \
	    || exit 1; \
	done; done

scan-final: tile-final top-final
	SCAN_REPORT=$(TILE_BUILD)/reports/scan_chains.rpt bash tests/scan/run.sh mlse_tile $(TILE_FINAL)/6_final.odb
	SCAN_REPORT=$(TOP_BUILD)/reports/scan_chains.rpt TILE_SCAN_REPORT=$(TILE_BUILD)/reports/scan_chains.rpt \
	  bash tests/scan/run.sh mlse_top $(TOP_FINAL_V) $(TILE_FINAL_V)

reset-final: tile-final top-final
	bash tests/reset_x/run.sh $(TOP_FINAL_V) $(TILE_FINAL_V)

flat-timing: tile-final top-final
	bash flow/common/flat_timing.sh --out build/flat

netlist-handover: tile-final top-final
	bash tests/netlist/run.sh $(TOP_FINAL_V) $(TILE_FINAL_V)

clean:
	rm -rf build/*
