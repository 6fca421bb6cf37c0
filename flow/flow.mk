FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
TAPS ?= 6

TILE_BUILD := build/dbf_tile
TILE_FLOW := flow/dbf_tile
TILE_RTL = $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv))
TILE_FLOW_SDC = constraints/dbf_tile_flow.sdc
TILE_FUNC_SDC = constraints/dbf_tile_func.sdc
TILE_SDCS = $(TILE_FUNC_SDC) $(TILE_FLOW_SDC)
TILE_ORFS = $(abspath $(TILE_BUILD)/orfs)
TILE_ORFS_OUT = $(TILE_ORFS)/results/asap7/dbf_tile/base

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# Barring DFFHQx4 leaves DFFHQN, whose scan twin is SDFH.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_OPENROAD = TILE_BUILD=$(TILE_BUILD) NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen \
  /usr/bin/time -f 'elapsed %e s, peak memory %M kB' openroad -no_init -no_splash -exit

.PHONY: tile-synth tile-floorplan tile-global-place tile-place check-floorplan check-floorplan-fault FORCE \
  tile-cts tile-route tile-eco tile-grid-eco tile-final tile-gds tile-views

FORCE:

# CONTENT KEYS
# A stage reruns only when the content of its inputs or its settings change. The key file
# is rewritten, and so gets a new date, only when its digest differs.
define tile_key
	@mkdir -p $(@D) $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@{ cat $(filter-out FORCE,$^) | sha256sum; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(TILE_BUILD)/1_synth.key: $(TILE_RTL) $(TILE_FLOW)/config.mk FORCE
	$(call tile_key,TAPS=$(TAPS) ABC_AREA=$(ABC_AREA))

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.key
	rm -rf $(TILE_ORFS)
	TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	  DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) WORK_HOME=$(TILE_ORFS) \
	  NUM_CORES=$(NUM_CORES) TAPS=$(TAPS) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	  do-yosys-canonicalize do-yosys > $(TILE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $(TILE_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TILE_ORFS)/reports/asap7/dbf_tile/base/synth_stat.txt $(TILE_BUILD)/reports/1_synth_stat.txt
	cp $(TILE_ORFS_OUT)/1_2_yosys.v $@

tile-synth: $(TILE_BUILD)/1_synth.v

# OPENROAD STAGES
# $(1) stage, $(2) script, $(3) inputs, $(4) SDC, $(5) output type if not a database
define tile_stage
$(TILE_BUILD)/$(1).key: $(3) $(TILE_FLOW)/$(2).tcl $(TILE_FLOW)/setup.tcl $(TILE_SDCS) FORCE
	$$(call tile_key,$(4))

$(TILE_BUILD)/$(1).$(if $(5),$(5),odb): $(TILE_BUILD)/$(1).key
	TILE_SDC=$(4) $$(TILE_OPENROAD) $(TILE_FLOW)/$(2).tcl > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 40 $(TILE_BUILD)/logs/$(1).log; exit 1; }
	@tail -n 1 $(TILE_BUILD)/logs/$(1).log
endef

$(eval $(call tile_stage,2_1_floorplan,floorplan,$(TILE_BUILD)/1_synth.v,$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,2_2_tapcell,tapcell,$(TILE_BUILD)/2_1_floorplan.odb,$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,2_3_pdn,pdn,$(TILE_BUILD)/2_2_tapcell.odb,$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,2_4_scan_swap,scan_swap,$(TILE_BUILD)/2_3_pdn.odb,$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,3_1_global_place,global_place,$(TILE_BUILD)/2_4_scan_swap.odb,$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,3_2_scan_stitch,scan_stitch,$(TILE_BUILD)/3_1_global_place.odb,$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,3_3_resize,resize,$(TILE_BUILD)/3_2_scan_stitch.odb,$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,3_4_detail_place,detail_place,$(TILE_BUILD)/3_3_resize.odb,$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,3_5_place_timing,place_report,$(TILE_BUILD)/3_4_detail_place.odb,$(TILE_FUNC_SDC),txt))

tile-floorplan: $(TILE_BUILD)/2_4_scan_swap.odb

tile-global-place: $(TILE_BUILD)/3_1_global_place.odb

tile-place: $(TILE_BUILD)/3_5_place_timing.txt

# CLOCK TREE TO FINAL
# These stages time both corners, which corners.tcl loads on top of setup.tcl.
TILE_CORNERS = $(TILE_FLOW)/corners.tcl

$(eval $(call tile_stage,4_1_cts,cts,$(TILE_BUILD)/3_4_detail_place.odb $(TILE_CORNERS),$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,5_1_global_route,global_route,$(TILE_BUILD)/4_1_cts.odb $(TILE_CORNERS),$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,5_2_detail_route,detail_route,$(TILE_BUILD)/5_1_global_route.odb $(TILE_CORNERS),$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,5_3_fill,fill,$(TILE_BUILD)/5_2_detail_route.odb $(TILE_CORNERS),$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,5_4_eco,eco,$(TILE_BUILD)/5_3_fill.odb $(TILE_CORNERS),$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,5_5_grid_eco,grid_eco,$(TILE_BUILD)/5_4_eco.odb,$(TILE_FLOW_SDC)))
$(eval $(call tile_stage,6_final,final,$(TILE_BUILD)/5_5_grid_eco.odb $(TILE_CORNERS),$(TILE_FLOW_SDC)))

tile-cts: $(TILE_BUILD)/4_1_cts.odb

tile-route: $(TILE_BUILD)/5_2_detail_route.odb

tile-eco: $(TILE_BUILD)/5_4_eco.odb

tile-grid-eco: $(TILE_BUILD)/5_5_grid_eco.odb

tile-final: $(TILE_BUILD)/6_final.odb

# GDS
# The lyt names its LEFs relative to the DEF's folder, else the vias are lost with only a
# warning. The memories have no layout and stay empty cells.
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(TILE_PLATFORM)/lef/$(macro).lef)
TILE_CELL_GDS = $(foreach vt,L R SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/6_gds.key: $(TILE_BUILD)/6_final.odb FORCE
	$(call tile_key,$(TILE_CELL_GDS))

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_gds.key
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TILE_BUILD)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'elapsed %e s, peak memory %M kB' \
	  klayout -zz -rd design_name=dbf_tile -rd in_def=$(TILE_BUILD)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(TILE_BUILD)/logs/6_gds.log; exit 1; }
	@tail -n 1 $(TILE_BUILD)/logs/6_gds.log

tile-gds: $(TILE_BUILD)/6_final.gds

# VIEWS FOR THE TOP
# The routed views go where the top reads them, under the same names as the placed ones
# from tile-abstract in top.mk. The rule owns only its manifest, so the two rules never
# name the same file.
TILE_VIEW_DIR = $(TILE_BUILD)/abstract

$(TILE_BUILD)/7_views.key: $(TILE_BUILD)/6_final.odb $(TILE_FLOW)/views.tcl $(TILE_FUNC_SDC) FORCE
	$(call tile_key,$(TILE_FUNC_SDC))

$(TILE_VIEW_DIR)/routed.sha256: $(TILE_BUILD)/7_views.key
	for corner in lef ss tt ff; do \
	  CORNER=$$corner TILE_SDC=$(TILE_FUNC_SDC) $(TILE_OPENROAD) $(TILE_FLOW)/views.tcl \
	    > $(TILE_BUILD)/logs/7_views_$$corner.log 2>&1 \
	    || { rm -f $@; tail -n 40 $(TILE_BUILD)/logs/7_views_$$corner.log; exit 1; }; \
	done
	cd $(TILE_VIEW_DIR) && sha256sum dbf_tile.lef dbf_tile_ss.lib dbf_tile_tt.lib dbf_tile_ff.lib > routed.sha256

tile-views: $(TILE_VIEW_DIR)/routed.sha256

# FLOORPLAN CHECK
check-floorplan: $(TILE_BUILD)/3_4_detail_place.odb
	CHECK_FLOORPLAN=$(TILE_BUILD)/2_1_floorplan.odb CHECK_PLACED=$< \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same check on a copy with the coefficient RAM moved to the east edge and one tx_out
# pin moved off its tx_in column must fail on both.
check-floorplan-fault: $(TILE_BUILD)/3_4_detail_place.odb
	TILE_BUILD=$(TILE_BUILD) openroad -no_init -no_splash -exit $(TILE_FLOW)/fault.tcl
	! CHECK_FLOORPLAN=$(TILE_BUILD)/2_1_floorplan.odb CHECK_PLACED=$(TILE_BUILD)/fault.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TILE_BUILD)/logs/check_fault.log 2>&1
	grep -q 'FAIL.*coefficient RAM.*east edge' $(TILE_BUILD)/logs/check_fault.log
	grep -q 'FAIL.*tx_out' $(TILE_BUILD)/logs/check_fault.log
	@echo "check-floorplan-fault: the check failed on the faulty copy, as it must"
