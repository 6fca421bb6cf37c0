FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

TOP_BUILD := build/dbf_top
TOP_FLOW := flow/dbf_top
TOP_ORFS = $(abspath $(TOP_BUILD)/orfs)
TOP_ORFS_OUT = $(TOP_ORFS)/results/asap7/dbf_top/base
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_FLOW_SDC = constraints/dbf_top_flow.sdc
TOP_FUNC_SDC = constraints/dbf_top_func.sdc
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_PLACED = build/dbf_tile/3_4_detail_place.odb
TILE_FLOORPLAN = build/dbf_tile/2_1_floorplan.odb
TILE_FUNC_SDC = constraints/dbf_tile_func.sdc
TILE_ABSTRACT = build/dbf_tile/abstract
TILE_VIEWS = $(TILE_ABSTRACT)/dbf_tile.lef $(foreach corner,ss tt ff,$(TILE_ABSTRACT)/dbf_tile_$(corner).lib)

TIMED = /usr/bin/time -f 'elapsed %e s, peak memory %M kB'
TOP_OPENROAD = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) TOP_BUILD=$(TOP_BUILD) \
  TILE_ABSTRACT=$(TILE_ABSTRACT) TILE_FLOORPLAN=$(TILE_FLOORPLAN) QT_QPA_PLATFORM=offscreen \
  $(TIMED) openroad -no_init -no_splash -exit

.PHONY: tile-abstract top-synth top-floorplan top-place top-cts top-route top-final TOP_FORCE

TOP_FORCE:

# CONTENT KEYS
# A key file holds the digest of a stage's inputs and settings, and is replaced only when
# that digest changes, so make reruns a stage on new content and never on a new date alone.
define top_key
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	@{ cat $(sort $(filter-out TOP_FORCE,$^)) | sha256sum; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# TILE ABSTRACT
# One session for the LEF and one for each corner's Liberty.
$(TILE_ABSTRACT)/abstract.key: $(TILE_PLACED) $(TILE_FUNC_SDC) $(TOP_FLOW)/tile_abstract.tcl TOP_FORCE
	$(call top_key,abstract)

$(TILE_VIEWS) &: $(TILE_ABSTRACT)/abstract.key
	for corner in lef ss tt ff; do \
	  FLOW_HOME=$(FLOW_HOME) CORNER=$$corner TILE_DB=$(TILE_PLACED) TILE_SDC=$(TILE_FUNC_SDC) \
	    ABSTRACT_DIR=$(TILE_ABSTRACT) $(TIMED) openroad -no_init -no_splash -exit \
	    $(TOP_FLOW)/tile_abstract.tcl > $(TOP_BUILD)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 40 $(TOP_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

tile-abstract: $(TILE_VIEWS)

# SYNTHESIS
# The tile is a black box, read from its abstract.
$(TOP_BUILD)/1_synth.key: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW_SDC) $(TOP_FUNC_SDC) $(TILE_VIEWS) TOP_FORCE
	$(call top_key,ABC_AREA=$(ABC_AREA) DONT_USE=$(TOP_DONT_USE))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.key
	rm -rf $(TOP_ORFS)
	TMPDIR=/tmp $(TIMED) $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(TOP_ORFS) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  do-yosys-canonicalize do-yosys > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_ORFS)/reports/asap7/dbf_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_ORFS_OUT)/1_2_yosys.v $@

top-synth: $(TOP_BUILD)/1_synth.v

# OPENROAD STAGES
# $(1) stage, $(2) script, $(3) inputs, $(4) SDC, $(5) output suffix when not odb
define top_stage
$(TOP_BUILD)/$(1).key: $(3) $(TOP_FLOW)/$(2).tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW_SDC) $(TOP_FUNC_SDC) $(TILE_VIEWS) TOP_FORCE
	$$(call top_key,$(4))

$(TOP_BUILD)/$(1).$(if $(5),$(5),odb): $(TOP_BUILD)/$(1).key
	TOP_SDC=$(4) $$(TOP_OPENROAD) $(TOP_FLOW)/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/logs/$(1).log
endef

$(eval $(call top_stage,2_1_floorplan,floorplan,$(TOP_BUILD)/1_synth.v $(TILE_FLOORPLAN),$(TOP_FLOW_SDC)))
$(eval $(call top_stage,2_2_tapcell,tapcell,$(TOP_BUILD)/2_1_floorplan.odb,$(TOP_FLOW_SDC)))
$(eval $(call top_stage,2_3_pdn,pdn,$(TOP_BUILD)/2_2_tapcell.odb,$(TOP_FLOW_SDC)))
$(eval $(call top_stage,2_4_scan_swap,scan_swap,$(TOP_BUILD)/2_3_pdn.odb,$(TOP_FLOW_SDC)))
$(eval $(call top_stage,3_1_global_place,global_place,$(TOP_BUILD)/2_4_scan_swap.odb,$(TOP_FLOW_SDC)))
$(eval $(call top_stage,3_2_scan_stitch,scan_stitch,$(TOP_BUILD)/3_1_global_place.odb,$(TOP_FLOW_SDC)))
$(eval $(call top_stage,3_3_resize,resize,$(TOP_BUILD)/3_2_scan_stitch.odb,$(TOP_FLOW_SDC)))
$(eval $(call top_stage,3_4_detail_place,detail_place,$(TOP_BUILD)/3_3_resize.odb,$(TOP_FLOW_SDC)))
$(eval $(call top_stage,3_5_place_timing,place_report,$(TOP_BUILD)/3_4_detail_place.odb,$(TOP_FUNC_SDC),txt))

top-floorplan: $(TOP_BUILD)/2_4_scan_swap.odb

top-place: $(TOP_BUILD)/3_5_place_timing.txt

# CLOCK TREE TO FINAL
# These stages time both corners, which corners.tcl loads on top of setup.tcl.
TOP_CORNERS = $(TOP_FLOW)/corners.tcl

$(eval $(call top_stage,4_1_cts,cts,$(TOP_BUILD)/3_4_detail_place.odb $(TOP_CORNERS),$(TOP_FLOW_SDC)))
$(eval $(call top_stage,5_1_global_route,global_route,$(TOP_BUILD)/4_1_cts.odb $(TOP_CORNERS),$(TOP_FLOW_SDC)))
$(eval $(call top_stage,5_2_detail_route,detail_route,$(TOP_BUILD)/5_1_global_route.odb $(TOP_CORNERS),$(TOP_FLOW_SDC)))
$(eval $(call top_stage,5_3_fill,fill,$(TOP_BUILD)/5_2_detail_route.odb $(TOP_CORNERS),$(TOP_FLOW_SDC)))
$(eval $(call top_stage,6_final,final,$(TOP_BUILD)/5_3_fill.odb $(TOP_CORNERS),$(TOP_FLOW_SDC)))

top-cts: $(TOP_BUILD)/4_1_cts.odb

top-route: $(TOP_BUILD)/5_2_detail_route.odb

top-final: $(TOP_BUILD)/6_final.odb
