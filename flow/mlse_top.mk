# mlse_top to GDS, on the tile's views
#
# Each stage reruns when the content of its scripts or inputs changes. A stamp
# holds the checksums of a stage's own files and is rewritten only when they
# differ, because file dates say nothing in a fresh checkout.

TOP_BUILD      := build/mlse_top
TOP_NUM_CORES  := 4
# The detailed router gives the same wires on any number of threads (hold
# round 1 of the sixth pass, routed on 12 and on 14), and the top's routes
# run after the tile's, so they take all but one of the cores.
TOP_ROUTE_THREADS := 14
TOP_CONFIG     := flow/mlse_top/config.mk
TOP_SDC        := constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc
# The tile's final views, which the eco stage and those after it read, and
# the views of the tile after its detailed routing (before its post-route
# repair), which the stages up to the top's detailed routing read, so that
# they run beside the tile's post-route stages (flow/mlse_tile/views.tcl).
# The abstract is the same in both, which the eco stage checks.
TOP_TILE_VIEWS := build/mlse_tile/views
TOP_PRELIM_TILE_VIEWS := build/mlse_tile/views_detailed
TOP_TILE_FILES := $(TOP_PRELIM_TILE_VIEWS)/mlse_tile.lef $(TOP_PRELIM_TILE_VIEWS)/mlse_tile_ss.lib
TOP_FINAL_TILE_FILES := $(TOP_TILE_VIEWS)/mlse_tile.lef $(TOP_TILE_VIEWS)/mlse_tile_ss.lib \
  $(TOP_TILE_VIEWS)/mlse_tile_ff.lib
TOP_VT         := LVT RVT SLVT
# The tile's views with a slew limit on each input, which the flow's stages
# read (flow/mlse_top/tile_limits.py): 250 ps, where the hold stage takes
# 265 ps at a tile pin and 51 ps more inside stays under the 320 ps limit.
TOP_TILE_LIMITS := $(TOP_BUILD)/tile_limits
TOP_PRELIM_TILE_LIMITS := $(TOP_BUILD)/tile_limits_prelim
TOP_TILE_SLEW  := 250
TOP_TILE_LIMIT_FILES := $(TOP_TILE_LIMITS)/mlse_tile_ss.lib $(TOP_TILE_LIMITS)/mlse_tile_ff.lib
TOP_PRELIM_TILE_LIMIT_FILES := $(TOP_PRELIM_TILE_LIMITS)/mlse_tile_ss.lib \
  $(TOP_PRELIM_TILE_LIMITS)/mlse_tile_ff.lib
TOP_SYNTH_NETLIST := $(TOP_BUILD)/synth/1_synth.v
TOP_PLACED_ODB := $(TOP_BUILD)/3_place.odb
TOP_CTS_ODB    := $(TOP_BUILD)/4_cts.odb
TOP_GRT_ODB    := $(TOP_BUILD)/5_1_grt.odb
TOP_DETAILED_ODB := $(TOP_BUILD)/5_2_route.odb
TOP_ROUTED_ODB := $(TOP_BUILD)/5_route.odb
TOP_BALANCED_ODB := $(TOP_BUILD)/5_4_balance.odb
TOP_HOLD_ODB   := $(TOP_BUILD)/5_5_hold.odb
TOP_FINAL      := $(TOP_BUILD)/final
TOP_FINAL_FILES := $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.def $(TOP_FINAL)/6_final.v \
                  $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_final.gds
TOP_TILE_GDS   := build/mlse_tile/final/6_final.gds

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the full list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# The flow's own make runs one job at a time: under make -j2 it inherits
# the job server, and its two targets of one yosys recipe (1_2_yosys.v and
# 1_2_yosys.sdc) then ran yosys twice at once on the same files; in a clean
# make -j2 -k signoff the tile's synthesis stopped on a JSON file that the
# two had written over each other (mem_dump.py, JSONDecodeError).
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs \
  NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  MLSE_TILE_VIEWS=$(TOP_PRELIM_TILE_VIEWS) ASAP7_USE_VT="$(TOP_VT)"
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/mlse_top/base
TOP_OPENROAD_WITH = env MLSE_TOP_BUILD=$(TOP_BUILD) MLSE_TILE_VIEWS=$(1) MLSE_VT="$(TOP_VT)" \
  MLSE_TILE_LIMITS=$(2) \
  MLSE_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
  MLSE_TILE_GDS=$(TOP_TILE_GDS) \
  openroad -exit -no_init -threads $(TOP_NUM_CORES)
TOP_OPENROAD = $(call TOP_OPENROAD_WITH,$(TOP_PRELIM_TILE_VIEWS),$(TOP_PRELIM_TILE_LIMITS))
TOP_OPENROAD_FINAL = $(call TOP_OPENROAD_WITH,$(TOP_TILE_VIEWS),$(TOP_TILE_LIMITS))
TOP_TIME = /usr/bin/time -a -f 'elapsed %e s, peak %M KB'

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-detail top-route top-balance top-hold \
  top-final
top-synth: $(TOP_SYNTH_NETLIST)
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_2_pdn.odb
top-place: $(TOP_PLACED_ODB) $(TOP_BUILD)/reports/3_place.png
top-cts: $(TOP_CTS_ODB)
top-grt: $(TOP_GRT_ODB)
top-detail: $(TOP_DETAILED_ODB)
top-route: $(TOP_ROUTED_ODB)
top-balance: $(TOP_BALANCED_ODB)
top-hold: $(TOP_HOLD_ODB)
top-final: $(TOP_FINAL_FILES)

# content stamps
.PHONY: top-stamps-force
$(TOP_BUILD)/stamps/%.sha: top-stamps-force
	@mkdir -p $(@D)
	@sha256sum $(TOP_STAMP_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stamp that hashes a file of the tile's waits for it: the stamps are
# remade on every call, and in a clean checkout make -j2 would otherwise
# hash the tile's views before the tile's flow has written them (sha256sum
# stops, and with -k every stage of the top after synthesis is left out).
$(TOP_BUILD)/stamps/synth.sha $(TOP_BUILD)/stamps/floorplan.sha \
  $(TOP_BUILD)/stamps/place.sha: | $(TOP_TILE_FILES)
$(TOP_BUILD)/stamps/cts.sha: | $(TOP_PRELIM_TILE_VIEWS)/mlse_tile_ff.lib
$(TOP_BUILD)/stamps/eco.sha $(TOP_BUILD)/stamps/balance.sha \
  $(TOP_BUILD)/stamps/hold.sha: | $(TOP_FINAL_TILE_FILES)
$(TOP_BUILD)/stamps/final.sha: | $(TOP_TILE_GDS) $(TOP_FINAL_TILE_FILES)
$(TOP_BUILD)/stamps/synth.sha: TOP_STAMP_FILES = flow/mlse_top.mk $(TOP_CONFIG) $(TOP_SDC) \
  $(TOP_TILE_FILES) $$($(TOP_ORFS) print-VERILOG_FILES | sed 's|^VERILOG_FILES:||')
$(TOP_BUILD)/stamps/floorplan.sha: TOP_STAMP_FILES = flow/mlse_top/floorplan.tcl \
  flow/mlse_top/libraries.tcl flow/common/outline.tcl $(TOP_TILE_FILES) flow/mlse_top/tile_limits.py
$(TOP_BUILD)/stamps/pdn.sha: TOP_STAMP_FILES = flow/mlse_top/pdn.tcl
$(TOP_BUILD)/stamps/limits.sha: TOP_STAMP_FILES = flow/mlse_top/tile_limits.py
$(TOP_BUILD)/stamps/place.sha: TOP_STAMP_FILES = flow/mlse_top/place.tcl flow/common/outline.tcl \
  flow/common/scan_swap.tcl flow/common/scan_stitch.tcl $(TOP_SDC) $(TOP_TILE_FILES)
$(TOP_BUILD)/stamps/picture.sha: TOP_STAMP_FILES = flow/mlse_top/picture.tcl
$(TOP_BUILD)/stamps/cts.sha: TOP_STAMP_FILES = flow/mlse_top/cts.tcl flow/mlse_top/libraries.tcl $(TOP_SDC) \
  $(TOP_PRELIM_TILE_VIEWS)/mlse_tile_ff.lib
$(TOP_BUILD)/stamps/route.sha: TOP_STAMP_FILES = flow/mlse_top/route.tcl $(TOP_SDC)
$(TOP_BUILD)/stamps/detail.sha: TOP_STAMP_FILES = flow/mlse_top/detail_route.tcl
$(TOP_BUILD)/stamps/eco.sha: TOP_STAMP_FILES = flow/mlse_top/eco.tcl flow/mlse_top/extract.tcl flow/mlse_top/libraries.tcl \
  $(TOP_SDC) $(TOP_FINAL_TILE_FILES)
$(TOP_BUILD)/stamps/balance.sha: TOP_STAMP_FILES = flow/mlse_top/balance.tcl flow/mlse_top/vt_swaps.tcl \
  flow/mlse_top/clock_balance.tcl \
  flow/mlse_top/extract.tcl \
  flow/mlse_top/libraries.tcl $(TOP_SDC) $(TOP_FINAL_TILE_FILES)
$(TOP_BUILD)/stamps/hold.sha: TOP_STAMP_FILES = flow/mlse_top/hold_eco.tcl flow/mlse_top/extract.tcl \
  flow/mlse_top/libraries.tcl $(TOP_SDC) $(TOP_FINAL_TILE_FILES)
$(TOP_BUILD)/stamps/final.sha: TOP_STAMP_FILES = flow/mlse_top/final.tcl flow/mlse_top/vt_swaps.tcl \
  flow/mlse_top/clock_balance.tcl \
  flow/common/routed_picture.py $(TOP_SDC) $(TOP_TILE_GDS) $(TOP_FINAL_TILE_FILES)

# synthesis
$(TOP_SYNTH_NETLIST): $(TOP_BUILD)/stamps/synth.sha
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_TIME) -o $(TOP_BUILD)/logs/1_synth.log $(TOP_ORFS) synth > $(TOP_BUILD)/logs/1_synth.log 2>&1
	cp $(TOP_BUILD)/orfs/reports/asap7/mlse_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# views of the tile after detailed routing, before its post-route repair, for
# the top's stages up to its own detailed routing (flow/mlse_tile/views.tcl)
TILE_DETAILED_VIEWS := $(subst /views/,/views_detailed/,$(TILE_VIEWS))
.PHONY: tile-views-detailed
tile-views-detailed: $(TILE_DETAILED_VIEWS)
$(TILE_DETAILED_VIEWS) &: $(TILE_DETAILED_ODB) $(TILE_BUILD)/5_2_route.spef $(TILE_BUILD)/stamps/views.sha
	for corner in ss tt ff; do \
	  VIEWS_STAGE=detailed VIEWS_CORNER=$$corner $(TILE_TIME) -o $(TILE_BUILD)/logs/5_views_$$corner.log \
	    $(TILE_OPENROAD) flow/mlse_tile/views.tcl > $(TILE_BUILD)/logs/5_views_$$corner.log 2>&1 || exit 1; \
	done

# the tile's views with input slew limits, for the flow's stages. The
# script is followed by its content stamp, and a file whose content comes out
# the same keeps its date, so that a new checkout reruns no stage.
define tile_limits_file
	mkdir -p $(@D)
	$(PYTHON) flow/mlse_top/tile_limits.py $(TOP_TILE_SLEW) $< $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
$(TOP_TILE_LIMIT_FILES): $(TOP_TILE_LIMITS)/mlse_tile_%.lib: $(TOP_TILE_VIEWS)/mlse_tile_%.lib \
  $(TOP_BUILD)/stamps/limits.sha
	$(tile_limits_file)

$(TOP_PRELIM_TILE_LIMIT_FILES): $(TOP_PRELIM_TILE_LIMITS)/mlse_tile_%.lib: \
  $(TOP_PRELIM_TILE_VIEWS)/mlse_tile_%.lib $(TOP_BUILD)/stamps/limits.sha
	$(tile_limits_file)

# physical stages
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_SYNTH_NETLIST) $(TOP_BUILD)/stamps/floorplan.sha \
  $(TOP_PRELIM_TILE_LIMIT_FILES)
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

# clock trees, routing and final files
$(TOP_CTS_ODB): $(TOP_PLACED_ODB) $(TOP_BUILD)/stamps/cts.sha
	$(TOP_TIME) -o $(TOP_BUILD)/logs/4_cts.log $(TOP_OPENROAD) flow/mlse_top/cts.tcl \
	  > $(TOP_BUILD)/logs/4_cts.log 2>&1

$(TOP_GRT_ODB): $(TOP_CTS_ODB) $(TOP_BUILD)/stamps/route.sha
	$(TOP_TIME) -o $(TOP_BUILD)/logs/5_1_grt.log $(TOP_OPENROAD) flow/mlse_top/route.tcl \
	  > $(TOP_BUILD)/logs/5_1_grt.log 2>&1

$(TOP_DETAILED_ODB): $(TOP_GRT_ODB) $(TOP_BUILD)/stamps/detail.sha
	$(TOP_TIME) -o $(TOP_BUILD)/logs/5_2_route.log $(TOP_OPENROAD) flow/mlse_top/detail_route.tcl \
	  > $(TOP_BUILD)/logs/5_2_route.log 2>&1

# repair on the extracted routed top: slew, clock wires, hold in both modes;
# the whole top routed again. From here on the stages read the tile's final
# views, whose abstract must be the one that the floorplan placed.
$(TOP_ROUTED_ODB): $(TOP_DETAILED_ODB) $(TOP_BUILD)/stamps/eco.sha $(TOP_TILE_LIMIT_FILES)
	cmp $(TOP_PRELIM_TILE_VIEWS)/mlse_tile.lef $(TOP_TILE_VIEWS)/mlse_tile.lef
	$(TOP_TIME) -o $(TOP_BUILD)/logs/5_3_eco.log $(TOP_OPENROAD_FINAL) flow/mlse_top/eco.tcl \
	  > $(TOP_BUILD)/logs/5_3_eco.log 2>&1

# clock balance, setup and hold by Vt swaps on the extracted routed top
$(TOP_BALANCED_ODB): $(TOP_ROUTED_ODB) $(TOP_BUILD)/stamps/balance.sha
	$(TOP_TIME) -o $(TOP_BUILD)/logs/5_4_balance.log $(TOP_OPENROAD_FINAL) flow/mlse_top/balance.tcl \
	  > $(TOP_BUILD)/logs/5_4_balance.log 2>&1

# hold buffers and slew repeaters on the balanced top, routed alone, in
# three rounds of one session each. A round that stops in the detailed
# router on a pin without an access point (DRT-1231) exits with status 3,
# having listed the pin, and runs again with that pin's net rerouted too.
$(TOP_HOLD_ODB): $(TOP_BALANCED_ODB) $(TOP_BUILD)/stamps/hold.sha
	rm -f $(TOP_BUILD)/reports/5_5_hold_access.txt $(TOP_BUILD)/logs/5_5_hold.log
	for round in 1 2 3; do for attempt in 1 2 3; do \
	  status=0; \
	  HOLD_ROUND=$$round $(TOP_TIME) -o $(TOP_BUILD)/logs/5_5_hold.log $(TOP_OPENROAD_FINAL) \
	    flow/mlse_top/hold_eco.tcl \
	    >> $(TOP_BUILD)/logs/5_5_hold.log 2>&1 || status=$$?; \
	  if [ $$status = 0 ]; then break; fi; \
	  if [ $$status != 3 ] || [ $$attempt = 3 ]; then exit 1; fi; \
	done; done
	cp $(TOP_BUILD)/5_5_hold_3.odb $@

$(TOP_FINAL_FILES) &: $(TOP_HOLD_ODB) $(TOP_BUILD)/stamps/final.sha
	$(TOP_TIME) -o $(TOP_BUILD)/logs/6_final.log $(TOP_OPENROAD_FINAL) flow/mlse_top/final.tcl \
	  > $(TOP_BUILD)/logs/6_final.log 2>&1

# bump sources for the supply drop at sign-off, from the supply grid
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/2_2_pdn.odb
	$(TOP_OPENROAD) flow/mlse_top/bumps.tcl > $(TOP_BUILD)/logs/bumps.log 2>&1
