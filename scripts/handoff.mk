.PHONY: handoff handoff-check handoff-check-fault
PYTHON ?= python3

# INPUTS
# Every input is a variable, so that a hand-off can be made from a kept run folder, for
# example HANDOFF_TILE_BUILD=build/dbf_tile_r17 HANDOFF_TOP_BUILD=build/dbf_top_r20.
HANDOFF_DIR ?= handoff
HANDOFF_BUILD ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_TILE_BUILD ?= build/dbf_tile
HANDOFF_TILE_VIEWS ?= $(HANDOFF_TILE_BUILD)/abstract
HANDOFF_TOP_BUILD ?= build/dbf_top
HANDOFF_ARRIVALS ?= $(HANDOFF_TOP_BUILD)/6_arrivals.txt
HANDOFF_FLAT_TIMING ?= build/flat_timing/flat_timing.txt
# make check-scan-top prints its result only, so its output must be kept in this file.
HANDOFF_SCAN_LOG ?= build/scan_top.log
HANDOFF_TILE_SIGNOFF ?= build/signoff/dbf_tile/report.json
HANDOFF_TOP_SIGNOFF ?= build/signoff/dbf_top/report.json

# RUNS AND COMMITS
# The runs must be named. An empty commit means HEAD for make handoff and the committed
# manifest's commits for make handoff-check.
HANDOFF_TILE_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_COMMIT ?=
HANDOFF_TILE_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_TOP_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_ALLOW_DIRTY ?= 0

HANDOFF_INPUTS = --work $(HANDOFF_WORK) --tile-build $(HANDOFF_TILE_BUILD) --tile-views $(HANDOFF_TILE_VIEWS) \
  --top-build $(HANDOFF_TOP_BUILD) --arrivals $(HANDOFF_ARRIVALS) --flat-timing $(HANDOFF_FLAT_TIMING) \
  --scan-log $(HANDOFF_SCAN_LOG) --tile-signoff $(HANDOFF_TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
  --bumps signoff/dbf_top.toml --tile-run '$(HANDOFF_TILE_RUN)' --top-run '$(HANDOFF_TOP_RUN)' \
  --tile-commit '$(HANDOFF_TILE_COMMIT)' --top-commit '$(HANDOFF_TOP_COMMIT)' \
  $(if $(filter 1,$(HANDOFF_ALLOW_DIRTY)),--allow-dirty)
HANDOFF_SCRIPT = QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/handoff.py

# HAND-OFF
handoff:
	$(HANDOFF_SCRIPT) build --out $(HANDOFF_DIR) --copies $(HANDOFF_BUILD) $(HANDOFF_INPUTS)

# CHECK
# The check only compares, so it neither copies the netlists and GDS nor refuses a changed
# tree. A changed source then shows up as the file that differs.
HANDOFF_CHECK_DIR ?= build/handoff_check

define handoff_fresh
	$(HANDOFF_SCRIPT) build --out $(HANDOFF_CHECK_DIR)/fresh --copies $(HANDOFF_BUILD) --hash-only \
	  --defaults-from $(HANDOFF_DIR)/MANIFEST $(HANDOFF_INPUTS) --allow-dirty > $(HANDOFF_CHECK_DIR)/fresh.log \
	  || { tail -n 5 $(HANDOFF_CHECK_DIR)/fresh.log; exit 1; }
endef

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(handoff_fresh)
	$(HANDOFF_SCRIPT) compare --committed $(HANDOFF_DIR) --fresh $(HANDOFF_CHECK_DIR)/fresh

# A copy of the committed folder with one clock period changed in the tile's shift SDC must
# fail the comparison on that file alone.
handoff-check-fault:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(handoff_fresh)
	rm -rf $(HANDOFF_CHECK_DIR)/fault
	cp -r $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)/fault
	sed -i 's/-period 10000/-period 9000/' $(HANDOFF_CHECK_DIR)/fault/tile/dbf_tile_shift.sdc
	! $(HANDOFF_SCRIPT) compare --committed $(HANDOFF_CHECK_DIR)/fault --fresh $(HANDOFF_CHECK_DIR)/fresh \
	  > $(HANDOFF_CHECK_DIR)/fault.log
	cat $(HANDOFF_CHECK_DIR)/fault.log
	grep -q 'FAIL, .*fault/tile/dbf_tile_shift.sdc differs' $(HANDOFF_CHECK_DIR)/fault.log
	[ $$(grep -c FAIL $(HANDOFF_CHECK_DIR)/fault.log) -eq 1 ]
	@echo "handoff-check-fault: the check failed on the changed SDC, as it must"
