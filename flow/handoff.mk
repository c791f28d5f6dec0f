# Hand-off views of both levels from their final routed databases

# Any input can be pointed at a saved copy, since other runs rebuild the
# final folders in place.
HANDOFF_TILE_FINAL ?= $(TILE_FINAL)
HANDOFF_TOP_FINAL  ?= $(TOP_FINAL)
HANDOFF_TILE_VIEWS ?= $(TOP_TILE_VIEWS)
HANDOFF_OUT        ?= build/handoff

# The model's clock-to-output is off by the output driver's resistance times
# its own wire, about 2.5 ps on the routed top; check margins are copied
# exactly. See the integration notes, Timing views.
HANDOFF_TOLERANCE ?= 5

HANDOFF_THREADS := 4
HANDOFF_OPENROAD = openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/common/handoff_views.tcl
HANDOFF_TIME = /usr/bin/time -a -f 'elapsed %e s, peak %M KB'
HANDOFF_SCRIPTS := flow/handoff.mk flow/common/handoff_views.tcl flow/common/model_ocv.tcl
HANDOFF_CHECKS := flow/common/check_views.sh flow/common/check_views.tcl flow/common/check_gds.py \
  flow/common/check_result.tcl rtl/mlse_pkg.sv rtl/mlse_tile.sv rtl/mlse_top.sv

# files of one level's views, $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef \
  .func.sdc .shift.sdc .func.routed.sdc .shift.routed.sdc)
HANDOFF_TILE_FILES := $(call handoff_files,mlse_tile)
HANDOFF_TOP_FILES := $(call handoff_files,mlse_top)

# one OpenROAD session, $(call handoff_session,LEVEL,FINAL,NAME,SETTINGS)
handoff_session = env HANDOFF_LEVEL=$(1) HANDOFF_FINAL=$(2) HANDOFF_OUT=$(HANDOFF_OUT)/$(1) \
  HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) $(4) \
  $(HANDOFF_TIME) -o $(HANDOFF_OUT)/logs/$(1)_$(3).log $(HANDOFF_OPENROAD) \
  > $(HANDOFF_OUT)/logs/$(1)_$(3).log 2>&1

# the views of one level, $(call handoff_views,LEVEL,FINAL)
# ASAP7 has one set of extraction rules, so the SS and FF parasitics are the
# same extraction under two names.
define handoff_views
	mkdir -p $(HANDOFF_OUT)/$(1)/reports $(HANDOFF_OUT)/logs
	cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF_OUT)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF_OUT)/$(1)/$(1)_ss.spef
	cp $(2)/6_final.spef $(HANDOFF_OUT)/$(1)/$(1)_ff.spef
	cp constraints/$(1).func.sdc $(HANDOFF_OUT)/$(1)/$(1).func.sdc
	cp constraints/$(1).shift.sdc $(HANDOFF_OUT)/$(1)/$(1).shift.sdc
	$(call handoff_session,$(1),$(2),abstract,HANDOFF_STEP=abstract)
	$(call handoff_session,$(1),$(2),liberty_ss,HANDOFF_STEP=liberty HANDOFF_CORNER=ss HANDOFF_SDC=flow/$(1)/handoff.sdc)
	$(call handoff_session,$(1),$(2),liberty_ff,HANDOFF_STEP=liberty HANDOFF_CORNER=ff HANDOFF_SDC=flow/$(1)/handoff.sdc)
	$(call handoff_session,$(1),$(2),sdc_func,HANDOFF_STEP=sdc HANDOFF_MODE=func)
	$(call handoff_session,$(1),$(2),sdc_shift,HANDOFF_STEP=sdc HANDOFF_MODE=shift)
endef

.PHONY: views views-tile views-top check-views
views: $(HANDOFF_OUT)/check/passed
views-tile: $(HANDOFF_TILE_FILES)
views-top: $(HANDOFF_TOP_FILES)

$(HANDOFF_TILE_FILES) &: $(addprefix $(HANDOFF_TILE_FINAL)/6_final.,odb gds v spef) $(HANDOFF_SCRIPTS) \
  flow/mlse_tile/handoff.sdc constraints/mlse_tile.func.sdc constraints/mlse_tile.shift.sdc
	$(call handoff_views,mlse_tile,$(HANDOFF_TILE_FINAL))

$(HANDOFF_TOP_FILES) &: $(addprefix $(HANDOFF_TOP_FINAL)/6_final.,odb gds v spef) $(HANDOFF_SCRIPTS) \
  $(HANDOFF_TILE_VIEWS)/mlse_tile_ss.lib $(HANDOFF_TILE_VIEWS)/mlse_tile_ff.lib \
  flow/mlse_top/handoff.sdc constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc
	$(call handoff_views,mlse_top,$(HANDOFF_TOP_FINAL))

# read-back check of both levels
HANDOFF_CHECK = bash flow/common/check_views.sh --views $(HANDOFF_OUT) --tile-final $(HANDOFF_TILE_FINAL) \
  --top-final $(HANDOFF_TOP_FINAL) --tile-views $(HANDOFF_TILE_VIEWS) --tolerance $(HANDOFF_TOLERANCE)

$(HANDOFF_OUT)/check/passed: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_CHECKS)
	$(HANDOFF_CHECK)
	touch $@

check-views:
	$(HANDOFF_CHECK)
