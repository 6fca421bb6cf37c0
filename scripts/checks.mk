.PHONY: check-fourstate check-fourstate-fault check-scan-tile check-scan-tile-fault \
  flat-timing flat-timing-trial flat-timing-fault check-targets check-targets-fault

# FOUR-STATE RESET
check-fourstate:
	scripts/check_fourstate.sh

check-fourstate-fault:
	scripts/check_fourstate.sh --fault

# SCAN SHIFT
# The databases are not prerequisites, so that a missing one fails the check by name
# instead of starting the layout flow. Either level can be checked on an earlier stage,
# for example SCAN_TOP_ODB=build/dbf_top/3_4_detail_place.odb before the top is routed.
.PHONY: check-scan-top check-scan-top-fault
SCAN_TILE_ODB ?= build/dbf_tile/6_final.odb
SCAN_TOP_ODB ?= build/dbf_top/6_final.odb
SCAN_TILE_NETLIST ?= build/dbf_tile/6_final.v

check-scan-tile:
	scripts/check_scan_shift.sh $(SCAN_TILE_ODB)

check-scan-tile-fault:
	scripts/check_scan_shift.sh --fault $(SCAN_TILE_ODB)

# The top check takes two threads and peaks at about 5 GB.
check-scan-top:
	scripts/check_scan_top.sh $(SCAN_TOP_ODB) $(SCAN_TILE_NETLIST)

check-scan-top-fault:
	scripts/check_scan_top.sh --fault $(SCAN_TOP_ODB) $(SCAN_TILE_NETLIST)

# FLAT TIMING
# Every input can be given on the command line, for example FLAT_SDC_DIR=build/old_sdc to
# time an earlier constraint set into its own FLAT_DIR.
FLAT_DIR ?= build/flat_timing
FLAT_SDC_DIR ?= constraints
FLAT_TILE_NETLIST ?= build/dbf_tile/6_final.v
FLAT_TILE_SPEF ?= build/dbf_tile/6_final.spef
FLAT_TOP_NETLIST ?= build/dbf_top/6_final.v
FLAT_TOP_SPEF ?= build/dbf_top/6_final.spef
FLAT_TRIAL_ODB ?= $(firstword $(wildcard $(addprefix build/dbf_top/,5_3_fill.odb 5_2_detail_route.odb \
  5_1_global_route.odb 4_1_cts.odb 3_4_detail_place.odb)))
FLAT_SESSIONS = ss_func ss_shift tt_func tt_shift ff_func ff_shift
FLAT_INPUTS = FLAT_DIR=$(FLAT_DIR) FLOW_HOME=$(FLOW_HOME) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_UNANNOTATED_LIMIT=10
FLAT_STA = /usr/bin/time -f 'elapsed %e s, peak memory %M kB' sta -no_init -no_splash -exit scripts/flat_timing.tcl
FLAT_TABLE = sta -no_init -no_splash -exit scripts/flat_timing.tcl

# A session takes about 6 GB, so the two modes of one corner run side by side and the
# corners one after the other. A failed session leaves no result, which the table names.
define flat_sessions
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.tsv) $(FLAT_DIR)/flat_timing.txt $(FLAT_DIR)/port_slack.rst
	for corner in ss tt ff; do \
	  for mode in func shift; do \
	    $(FLAT_INPUTS) $(1) FLAT_STEP=session FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      $(FLAT_STA) > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1 & \
	  done; \
	  wait; \
	  for mode in func shift; do grep -E '^flat timing|^elapsed' $(FLAT_DIR)/$${corner}_$$mode.log; done; \
	done
	$(FLAT_INPUTS) FLAT_STEP=table $(FLAT_TABLE)
endef

flat-timing:
	$(call flat_sessions,FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST))

# Before the top is routed, the trial times a netlist written from one of its databases and
# reads no top SPEF, which the logs and the table say. Without the top's clock tree (before
# 4_1_cts) the clock reaches thousands of pins unbuffered, and no slack means anything. The
# database is not a prerequisite, so that the layout flow never starts from here.
define flat_trial_netlist
	@mkdir -p $(FLAT_DIR)
	FLAT_DIR=$(FLAT_DIR) FLAT_STEP=netlist FLAT_TRIAL_ODB=$(FLAT_TRIAL_ODB) \
	  openroad -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/trial_netlist.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/trial_netlist.log; exit 1; }
endef

flat-timing-trial:
	$(flat_trial_netlist)
	$(call flat_sessions,FLAT_TOP_NETLIST=$(FLAT_DIR)/trial_top.v FLAT_TRIAL=1)

# A tile SPEF cut off in the middle of a net must stop a trial session by name. The table
# must refuse the results of a full run in FLAT_DIR with one session taken away, and name
# the figure when one row is taken out of a session.
FLAT_FAULT_TABLE = $(FLAT_DIR)/fault/table

flat-timing-fault:
	$(flat_trial_netlist)
	@mkdir -p $(FLAT_DIR)/fault
	head -c 20000000 $(FLAT_TILE_SPEF) > $(FLAT_DIR)/fault/truncated.spef
	! $(FLAT_INPUTS) FLAT_DIR=$(FLAT_DIR)/fault FLAT_TILE_SPEF=$(FLAT_DIR)/fault/truncated.spef \
	  FLAT_TOP_NETLIST=$(FLAT_DIR)/trial_top.v FLAT_TRIAL=1 FLAT_STEP=session FLAT_CORNER=ss FLAT_MODE=func \
	  $(FLAT_STA) > $(FLAT_DIR)/fault/ss_func.log 2>&1
	grep 'flat timing: FAIL, tile SPEF .*not parsed' $(FLAT_DIR)/fault/ss_func.log
	rm -rf $(FLAT_FAULT_TABLE) && mkdir -p $(FLAT_FAULT_TABLE)
	cp $(filter-out %/tt_shift.tsv,$(FLAT_SESSIONS:%=$(FLAT_DIR)/%.tsv)) $(FLAT_FAULT_TABLE)/
	! $(FLAT_INPUTS) FLAT_DIR=$(FLAT_FAULT_TABLE) FLAT_STEP=table $(FLAT_TABLE) > $(FLAT_FAULT_TABLE)/session.log 2>&1
	grep 'flat timing: FAIL, session tt shift has no result' $(FLAT_FAULT_TABLE)/session.log
	grep -v -P '^hold\tport\tu_tile3\tscan outputs\t' $(FLAT_DIR)/tt_shift.tsv > $(FLAT_FAULT_TABLE)/tt_shift.tsv
	! $(FLAT_INPUTS) FLAT_DIR=$(FLAT_FAULT_TABLE) FLAT_STEP=table $(FLAT_TABLE) > $(FLAT_FAULT_TABLE)/figure.log 2>&1
	grep -x '  tt shift hold u_tile3 scan outputs (missing)' $(FLAT_FAULT_TABLE)/figure.log

# PLAN TARGETS
# Each level is judged on its latest database. The floorplan check gives the tile's
# utilization and outline, and its other results are left to check-floorplan.
TARGETS_DIR = build/targets
TARGETS_STAGES = 6_final 5_3_fill 5_2_detail_route 5_1_global_route 4_1_cts 3_4_detail_place
TARGETS_TILE_DB ?= $(firstword $(wildcard $(TARGETS_STAGES:%=build/dbf_tile/%.odb)) build/dbf_tile/6_final.odb)
TARGETS_TOP_DB ?= $(firstword $(wildcard $(TARGETS_STAGES:%=build/dbf_top/%.odb)) build/dbf_top/6_final.odb)
TARGETS_BENCH_LOG ?= $(TARGETS_DIR)/workload.log
TARGETS_SIM_JOBS ?= 2
TARGETS_INPUTS = TARGETS_DIR=$(TARGETS_DIR) TARGETS_TILE_DB=$(TARGETS_TILE_DB) TARGETS_TOP_DB=$(TARGETS_TOP_DB) \
  TARGETS_FLOORPLAN_LOG=$(TARGETS_DIR)/floorplan.log TARGETS_SIGNOFF=build/signoff

$(TARGETS_DIR)/sim/Vdbf_top_tb: $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh)
	@mkdir -p $(TARGETS_DIR)
	verilator --binary --timing -Wno-fatal -j $(TARGETS_SIM_JOBS) --top-module dbf_top_tb -Mdir $(TARGETS_DIR)/sim \
	  $(filter-out tb/dbf_tile_tb%,$(wildcard tb/*.sv)) $(TOP_SIM_FILES) > $(TARGETS_DIR)/sim.log 2>&1 \
	  || { tail -n 30 $(TARGETS_DIR)/sim.log; exit 1; }

# A failing workload leaves its log without figures, which the check reports.
$(TARGETS_DIR)/workload.log: $(TARGETS_DIR)/sim/Vdbf_top_tb
	-$< +test=workload > $@ 2>&1

define targets_floorplan
	@mkdir -p $(TARGETS_DIR)
	-CHECK_FLOORPLAN=build/dbf_tile/2_1_floorplan.odb CHECK_PLACED=$(TARGETS_TILE_DB) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TARGETS_DIR)/floorplan.log 2>&1
endef

check-targets: $(TARGETS_DIR)/workload.log
	$(targets_floorplan)
	$(TARGETS_INPUTS) TARGETS_BENCH_LOG=$(TARGETS_BENCH_LOG) openroad -no_init -no_splash -exit scripts/check_targets.tcl

# A bench log whose east column is one cycle over the limit must fail the bus target.
check-targets-fault:
	$(targets_floorplan)
	@mkdir -p $(TARGETS_DIR)/fault
	! $(TARGETS_INPUTS) TARGETS_DIR=$(TARGETS_DIR)/fault TARGETS_BENCH_LOG=tests/fixtures/workload_tx_unequal.log \
	  openroad -no_init -no_splash -exit scripts/check_targets.tcl > $(TARGETS_DIR)/fault/check.log 2>&1
	grep '^FAIL  transmit bus, testbench .*west 10, east 12' $(TARGETS_DIR)/fault/check.log

# LAYOUT PICTURES
# The pictures in doc/images come from these two commands, run on the routed databases of
# the runs that the README names.
.PHONY: pictures
pictures:
	PICTURE_ODB=$(abspath $(TILE_BUILD)/6_final.odb) PICTURE_PNG=$(abspath doc/images/dbf_tile_routed.png) PICTURE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	PICTURE_ODB=$(abspath $(TOP_BUILD)/6_final.odb) PICTURE_PNG=$(abspath doc/images/dbf_top_routed.png) PICTURE_RESOLUTION=0.3 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl
