# mlse_top through placement, on the tile's views
#
# Each stage reruns when the content of its scripts or inputs changes. A stamp
# holds the checksums of a stage's own files and is rewritten only when they
# differ, because file dates say nothing in a fresh checkout.

TOP_BUILD      := build/mlse_top
TOP_NUM_CORES  := 4
TOP_CONFIG     := flow/mlse_top/config.mk
TOP_SDC        := constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc
TOP_TILE_VIEWS := build/mlse_tile/views
TOP_TILE_FILES := $(TOP_TILE_VIEWS)/mlse_tile.lef $(TOP_TILE_VIEWS)/mlse_tile_ss.lib
TOP_VT         := LVT RVT SLVT
TOP_SYNTH_NETLIST := $(TOP_BUILD)/synth/1_synth.v
TOP_PLACED_ODB := $(TOP_BUILD)/3_place.odb

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the full list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs \
  NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  MLSE_TILE_VIEWS=$(TOP_TILE_VIEWS) ASAP7_USE_VT="$(TOP_VT)"
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/mlse_top/base
TOP_OPENROAD = env MLSE_TOP_BUILD=$(TOP_BUILD) MLSE_TILE_VIEWS=$(TOP_TILE_VIEWS) MLSE_VT="$(TOP_VT)" \
  openroad -exit -no_init -threads $(TOP_NUM_CORES)
TOP_TIME = /usr/bin/time -a -f 'elapsed %e s, peak %M KB'

.PHONY: top-synth top-floorplan top-pdn top-place
top-synth: $(TOP_SYNTH_NETLIST)
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_2_pdn.odb
top-place: $(TOP_PLACED_ODB) $(TOP_BUILD)/reports/3_place.png

# content stamps
.PHONY: top-stamps-force
$(TOP_BUILD)/stamps/%.sha: top-stamps-force
	@mkdir -p $(@D)
	@sha256sum $(TOP_STAMP_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/stamps/synth.sha: | $(TOP_TILE_FILES)
$(TOP_BUILD)/stamps/synth.sha: TOP_STAMP_FILES = flow/mlse_top.mk $(TOP_CONFIG) $(TOP_SDC) \
  $(TOP_TILE_FILES) $$($(TOP_ORFS) print-VERILOG_FILES | sed 's|^VERILOG_FILES:||')
$(TOP_BUILD)/stamps/floorplan.sha: TOP_STAMP_FILES = flow/mlse_top/floorplan.tcl \
  flow/mlse_top/libraries.tcl flow/common/outline.tcl $(TOP_TILE_FILES)
$(TOP_BUILD)/stamps/pdn.sha: TOP_STAMP_FILES = flow/mlse_top/pdn.tcl
$(TOP_BUILD)/stamps/place.sha: TOP_STAMP_FILES = flow/mlse_top/place.tcl flow/common/outline.tcl \
  flow/common/scan_swap.tcl flow/common/scan_stitch.tcl $(TOP_SDC) $(TOP_TILE_FILES)
$(TOP_BUILD)/stamps/picture.sha: TOP_STAMP_FILES = flow/mlse_top/picture.tcl

# synthesis
$(TOP_SYNTH_NETLIST): $(TOP_BUILD)/stamps/synth.sha
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_TIME) -o $(TOP_BUILD)/logs/1_synth.log $(TOP_ORFS) synth > $(TOP_BUILD)/logs/1_synth.log 2>&1
	cp $(TOP_BUILD)/orfs/reports/asap7/mlse_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# physical stages
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_SYNTH_NETLIST) $(TOP_BUILD)/stamps/floorplan.sha
	$(TOP_TIME) -o $(TOP_BUILD)/logs/2_1_floorplan.log $(TOP_OPENROAD) flow/mlse_top/floorplan.tcl \
	  > $(TOP_BUILD)/logs/2_1_floorplan.log 2>&1

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/stamps/pdn.sha
	$(TOP_TIME) -o $(TOP_BUILD)/logs/2_2_pdn.log $(TOP_OPENROAD) flow/mlse_top/pdn.tcl \
	  > $(TOP_BUILD)/logs/2_2_pdn.log 2>&1

$(TOP_PLACED_ODB): $(TOP_BUILD)/2_2_pdn.odb $(TOP_BUILD)/stamps/place.sha
	$(TOP_TIME) -o $(TOP_BUILD)/logs/3_place.log $(TOP_OPENROAD) flow/mlse_top/place.tcl \
	  > $(TOP_BUILD)/logs/3_place.log 2>&1

$(TOP_BUILD)/reports/3_place.png: $(TOP_PLACED_ODB) $(TOP_BUILD)/stamps/picture.sha
	QT_QPA_PLATFORM=offscreen MLSE_TOP_BUILD=$(TOP_BUILD) openroad -exit -no_init -gui \
	  flow/mlse_top/picture.tcl > $(TOP_BUILD)/logs/3_place_picture.log 2>&1
