# mlse_tile to GDS, and its abstract and timing views

TILE_BUILD     := build/mlse_tile
TILE_NUM_CORES := 6
TILE_CONFIG    := flow/mlse_tile/config.mk
TILE_SDC       := constraints/mlse_tile.func.sdc
TILE_PLACED_ODB := $(TILE_BUILD)/3_place.odb
TILE_CTS_ODB   := $(TILE_BUILD)/4_cts.odb
TILE_DETAILED_ODB := $(TILE_BUILD)/5_2_route.odb
TILE_ROUTED_ODB := $(TILE_BUILD)/5_route.odb
TILE_ECO_ODB   := $(TILE_BUILD)/5_4_eco.odb
TILE_FINAL     := $(TILE_BUILD)/final
TILE_FINAL_FILES := $(TILE_FINAL)/6_final.odb $(TILE_FINAL)/6_final.def $(TILE_FINAL)/6_final.v \
                  $(TILE_FINAL)/6_final.spef $(TILE_FINAL)/6_final.gds
TILE_VIEWS     := $(TILE_BUILD)/views/mlse_tile.lef $(TILE_BUILD)/views/mlse_tile_ss.lib \
                  $(TILE_BUILD)/views/mlse_tile_tt.lib $(TILE_BUILD)/views/mlse_tile_ff.lib
TILE_PLACED_VIEWS := $(subst /views/,/views_placed/,$(TILE_VIEWS))

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the full list goes on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# The flow's own make runs one job at a time: under make -j2 it inherits
# the job server, and its two targets of one yosys recipe (1_2_yosys.v and
# 1_2_yosys.sdc) then ran yosys twice at once on the same files; in a clean
# make -j2 -k signoff the tile's synthesis stopped on a JSON file that the
# two had written over each other (mem_dump.py, JSONDecodeError).
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(abspath $(TILE_BUILD)/orfs) \
  NUM_CORES=$(TILE_NUM_CORES) DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_RESULTS = $(TILE_BUILD)/orfs/results/asap7/mlse_tile/base
# The detailed router gives the same wires on any number of threads, so the
# tile's routes take all but one of the cores.
TILE_ROUTE_THREADS := 14
TILE_OPENROAD = env MLSE_ROUTE_THREADS=$(TILE_ROUTE_THREADS) openroad -exit -no_init -threads $(TILE_NUM_CORES)
TILE_TIME = /usr/bin/time -a -f 'elapsed %e s, peak %M KB'

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-regions tile-place tile-cts tile-route \
  tile-final tile-views tile-views-placed
tile-synth: $(TILE_BUILD)/synth/1_synth.odb
tile-floorplan: $(TILE_BUILD)/2_1_floorplan.odb
tile-pdn: $(TILE_BUILD)/2_2_pdn.odb
tile-scan: $(TILE_BUILD)/2_3_scan.odb
tile-regions: $(TILE_BUILD)/2_4_regions.odb
tile-place: $(TILE_PLACED_ODB)
tile-cts: $(TILE_CTS_ODB)
tile-route: $(TILE_ROUTED_ODB)
tile-final: $(TILE_FINAL_FILES)
tile-views: $(TILE_VIEWS)
tile-views-placed: $(TILE_PLACED_VIEWS)

# content stamps
# A stage reruns when the content of its own files changes, because file
# dates say nothing in a fresh checkout. Its stamp holds their checksums and
# is rewritten only when they differ.
.PHONY: tile-stamps-force
$(TILE_BUILD)/stamps/%.sha: tile-stamps-force
	@mkdir -p $(@D)
	@sha256sum $(TILE_STAMP_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_BUILD)/stamps/synth.sha: TILE_STAMP_FILES = flow/mlse_tile.mk $(TILE_CONFIG) $(TILE_SDC) \
  $$($(TILE_ORFS) print-VERILOG_FILES | sed 's|^VERILOG_FILES:||; s|$(CURDIR)/||g')
$(TILE_BUILD)/stamps/floorplan.sha: TILE_STAMP_FILES = flow/mlse_tile/floorplan.tcl flow/common/outline.tcl
$(TILE_BUILD)/stamps/pdn.sha: TILE_STAMP_FILES = flow/mlse_tile/pdn.tcl
$(TILE_BUILD)/stamps/scan.sha: TILE_STAMP_FILES = flow/common/scan_swap.tcl
$(TILE_BUILD)/stamps/regions.sha: TILE_STAMP_FILES = flow/mlse_tile/regions.tcl
$(TILE_BUILD)/stamps/place.sha: TILE_STAMP_FILES = flow/mlse_tile/place.tcl flow/mlse_tile/columns.tcl \
  flow/common/scan_stitch.tcl flow/mlse_tile/picture.py $(TILE_SDC)
$(TILE_BUILD)/stamps/cts.sha: TILE_STAMP_FILES = flow/mlse_tile/cts.tcl flow/mlse_tile/columns.tcl $(TILE_SDC)
$(TILE_BUILD)/stamps/route.sha: TILE_STAMP_FILES = flow/mlse_tile/route.tcl flow/mlse_tile/columns.tcl $(TILE_SDC)
$(TILE_BUILD)/stamps/post_route.sha: TILE_STAMP_FILES = flow/mlse_tile/post_route.tcl flow/mlse_tile/columns.tcl \
  $(TILE_SDC)
$(TILE_BUILD)/stamps/eco.sha: TILE_STAMP_FILES = flow/mlse_tile/eco.tcl flow/mlse_tile/eco_apply.tcl $(TILE_SDC)
$(TILE_BUILD)/stamps/final.sha: TILE_STAMP_FILES = flow/mlse_tile/final.tcl flow/common/routed_picture.py $(TILE_SDC)
$(TILE_BUILD)/stamps/views.sha: TILE_STAMP_FILES = flow/mlse_tile/views.tcl flow/mlse_tile/views.sdc flow/common/model_ocv.tcl

# synthesis
$(TILE_BUILD)/synth/1_synth.odb: $(TILE_BUILD)/stamps/synth.sha
	rm -rf $(TILE_BUILD)/orfs $(TILE_BUILD)/synth
	mkdir -p $(TILE_BUILD)/synth $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(TILE_TIME) -o $(TILE_BUILD)/logs/1_synth.log $(TILE_ORFS) synth > $(TILE_BUILD)/logs/1_synth.log 2>&1
	$(TILE_ORFS) vars > /dev/null
	cp $(TILE_BUILD)/orfs/objects/asap7/mlse_tile/base/vars.tcl $(TILE_BUILD)/vars.tcl
	cp $(TILE_BUILD)/orfs/reports/asap7/mlse_tile/base/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/synth/1_synth.v
	cp $(TILE_RESULTS)/1_synth.odb $@

# physical stages
$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/synth/1_synth.odb $(TILE_BUILD)/stamps/floorplan.sha
	$(TILE_TIME) -o $(TILE_BUILD)/logs/2_1_floorplan.log $(TILE_OPENROAD) flow/mlse_tile/floorplan.tcl \
	  > $(TILE_BUILD)/logs/2_1_floorplan.log 2>&1

$(TILE_BUILD)/2_2_pdn.odb: $(TILE_BUILD)/2_1_floorplan.odb $(TILE_BUILD)/stamps/pdn.sha
	$(TILE_TIME) -o $(TILE_BUILD)/logs/2_2_pdn.log $(TILE_OPENROAD) flow/mlse_tile/pdn.tcl \
	  > $(TILE_BUILD)/logs/2_2_pdn.log 2>&1

$(TILE_BUILD)/2_3_scan.odb: $(TILE_BUILD)/2_2_pdn.odb $(TILE_BUILD)/stamps/scan.sha
	SCAN_INPUT_DB=$(TILE_BUILD)/2_2_pdn.odb SCAN_OUTPUT_DB=$@ \
	  $(TILE_TIME) -o $(TILE_BUILD)/logs/2_3_scan.log $(TILE_OPENROAD) flow/common/scan_swap.tcl \
	  > $(TILE_BUILD)/logs/2_3_scan.log 2>&1

$(TILE_BUILD)/2_4_regions.odb: $(TILE_BUILD)/2_3_scan.odb $(TILE_BUILD)/stamps/regions.sha
	$(TILE_TIME) -o $(TILE_BUILD)/logs/2_4_regions.log $(TILE_OPENROAD) flow/mlse_tile/regions.tcl \
	  > $(TILE_BUILD)/logs/2_4_regions.log 2>&1

$(TILE_PLACED_ODB): $(TILE_BUILD)/2_4_regions.odb $(TILE_BUILD)/stamps/place.sha
	$(TILE_TIME) -o $(TILE_BUILD)/logs/3_place.log $(TILE_OPENROAD) flow/mlse_tile/place.tcl \
	  > $(TILE_BUILD)/logs/3_place.log 2>&1

# clock tree, routing and final views
$(TILE_CTS_ODB): $(TILE_PLACED_ODB) $(TILE_BUILD)/stamps/cts.sha
	$(TILE_TIME) -o $(TILE_BUILD)/logs/4_cts.log $(TILE_OPENROAD) flow/mlse_tile/cts.tcl \
	  > $(TILE_BUILD)/logs/4_cts.log 2>&1

# The detailed router runs on TILE_ROUTE_THREADS, which the scripts read.
$(TILE_DETAILED_ODB) $(TILE_BUILD)/5_2_route.spef &: $(TILE_CTS_ODB) $(TILE_BUILD)/stamps/route.sha
	$(TILE_TIME) -o $(TILE_BUILD)/logs/5_route.log $(TILE_OPENROAD) flow/mlse_tile/route.tcl \
	  > $(TILE_BUILD)/logs/5_route.log 2>&1

$(TILE_ROUTED_ODB): $(TILE_DETAILED_ODB) $(TILE_BUILD)/5_2_route.spef $(TILE_BUILD)/stamps/post_route.sha
	$(TILE_TIME) -o $(TILE_BUILD)/logs/5_3_post_route.log $(TILE_OPENROAD) flow/mlse_tile/post_route.tcl \
	  > $(TILE_BUILD)/logs/5_3_post_route.log 2>&1

# setup repair by Vt swaps on the extracted routed tile
$(TILE_ECO_ODB): $(TILE_ROUTED_ODB) $(TILE_BUILD)/stamps/eco.sha
	$(TILE_TIME) -o $(TILE_BUILD)/logs/5_4_eco.log $(TILE_OPENROAD) flow/mlse_tile/eco.tcl \
	  > $(TILE_BUILD)/logs/5_4_eco.log 2>&1
	$(TILE_TIME) -o $(TILE_BUILD)/logs/5_4_eco_apply.log $(TILE_OPENROAD) flow/mlse_tile/eco_apply.tcl \
	  > $(TILE_BUILD)/logs/5_4_eco_apply.log 2>&1

$(TILE_FINAL_FILES) &: $(TILE_ECO_ODB) $(TILE_BUILD)/stamps/final.sha
	$(TILE_TIME) -o $(TILE_BUILD)/logs/6_final.log $(TILE_OPENROAD) flow/mlse_tile/final.tcl \
	  > $(TILE_BUILD)/logs/6_final.log 2>&1

# views of the routed tile, one corner a session
$(TILE_VIEWS) &: $(TILE_FINAL)/6_final.odb $(TILE_FINAL)/6_final.spef $(TILE_BUILD)/stamps/views.sha
	VIEWS_CORNER=ss $(TILE_TIME) -o $(TILE_BUILD)/logs/7_views_ss.log $(TILE_OPENROAD) \
	  flow/mlse_tile/views.tcl > $(TILE_BUILD)/logs/7_views_ss.log 2>&1
	VIEWS_CORNER=ff $(TILE_TIME) -o $(TILE_BUILD)/logs/7_views_ff.log $(TILE_OPENROAD) \
	  flow/mlse_tile/views.tcl > $(TILE_BUILD)/logs/7_views_ff.log 2>&1
	VIEWS_CORNER=tt $(TILE_TIME) -o $(TILE_BUILD)/logs/7_views_tt.log $(TILE_OPENROAD) \
	  flow/mlse_tile/views.tcl > $(TILE_BUILD)/logs/7_views_tt.log 2>&1

# early views of the placed tile, for the top's synthesis and early checks
$(TILE_PLACED_VIEWS) &: $(TILE_PLACED_ODB) $(TILE_BUILD)/stamps/views.sha
	for corner in ss tt ff; do \
	  VIEWS_STAGE=placed VIEWS_CORNER=$$corner $(TILE_TIME) -o $(TILE_BUILD)/logs/4_views_$$corner.log \
	    $(TILE_OPENROAD) flow/mlse_tile/views.tcl > $(TILE_BUILD)/logs/4_views_$$corner.log 2>&1 || exit 1; \
	done
