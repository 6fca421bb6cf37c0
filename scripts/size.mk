.PHONY: size-breakdown size-breakdown-fault

# SYNTHESIS WITH THE UNITS KEPT
# The same settings as tile-synth and top-synth, with every module kept as its own
# hierarchy. The flat reports are only read here, so a missing one fails the table instead
# of starting the flat synthesis.
SIZE_BUILD ?= build/size
SIZE_TILE = $(SIZE_BUILD)/dbf_tile_taps$(TAPS)
SIZE_TOP = $(SIZE_BUILD)/dbf_top
SIZE_KEEP = SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
TILE_FLAT_STAT ?= $(TILE_BUILD)/reports/1_synth_stat.txt
TOP_FLAT_STAT ?= $(TOP_BUILD)/reports/1_synth_stat.txt

SIZE_TILE_ARGS = DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) WORK_HOME=$(abspath $(SIZE_TILE)/orfs) \
  NUM_CORES=$(NUM_CORES) TAPS=$(TAPS) DONT_USE_CELLS='$(TILE_DONT_USE)'

SIZE_TOP_ARGS = DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(SIZE_TOP)/orfs) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  VERILOG_FILES='$(abspath $(TOP_RTL) $(TILE_STUB))' \
  ADDITIONAL_LEFS=$(TOP_RAM_LEF) ADDITIONAL_LIBS=$(TOP_RAM_LIB)

# $(1) folder, $(2) design, $(3) ORFS arguments, $(4) sources, $(5) black boxes
define size_level
$(1)/1_2_yosys.v: $(4) scripts/size.mk
	rm -rf $(1)/orfs
	mkdir -p $(1)
	TMPDIR=/tmp $$(TIMED) $$(MAKE) --no-print-directory -C $$(FLOW_HOME) -f Makefile $(3) $$(SIZE_KEEP) \
	  do-yosys-canonicalize do-yosys > $(1)/synth.log 2>&1 \
	  || { tail -n 40 $(1)/synth.log; exit 1; }
	@tail -n 1 $(1)/synth.log
	cp $(1)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(1)/synth_stat.txt
	cp $(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v $$@

$(1)/stat.json: $(1)/1_2_yosys.v scripts/size_breakdown.tcl
	SIZE_LIBS="$$$$($$(MAKE) -s --no-print-directory -C $$(FLOW_HOME) -f Makefile $(3) print-LIB_FILES | sed 's/^LIB_FILES://')" \
	  SIZE_DESIGN=$(2) SIZE_NETLIST=$(1)/1_2_yosys.v SIZE_BLACKBOXES='$(5)' SIZE_DIR=$(1) \
	  yosys -q -c scripts/size_breakdown.tcl > $(1)/stat.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(1)/stat.log; exit 1; }
endef

$(eval $(call size_level,$(SIZE_TILE),dbf_tile,$(SIZE_TILE_ARGS),$(TILE_RTL) $(TILE_FLOW)/config.mk,))
$(eval $(call size_level,$(SIZE_TOP),dbf_top,$(SIZE_TOP_ARGS),$(TOP_RTL) $(TOP_FLOW)/config.mk $(TILE_STUB),$(TILE_STUB)))

# TABLE
SIZE_TABLE = $(PYTHON) scripts/size_breakdown.py --top $(SIZE_TOP) --top-flat $(TOP_FLAT_STAT)

size-breakdown: $(SIZE_TILE)/stat.json $(SIZE_TOP)/stat.json
	$(SIZE_TABLE) --tile $(SIZE_TILE) --tile-flat $(TILE_FLAT_STAT) --out $(SIZE_BUILD)/size_breakdown.rst

# The table must fail on a tile whose FFT instance is renamed, and on a flat report whose
# cell count is unreadable.
SIZE_FAULT = $(SIZE_BUILD)/fault

size-breakdown-fault: $(SIZE_TILE)/stat.json $(SIZE_TOP)/stat.json
	rm -rf $(SIZE_FAULT)
	mkdir -p $(SIZE_FAULT)/tile
	cp $(SIZE_TILE)/stat.json $(SIZE_FAULT)/tile/
	sed 's/"u_fft":/"u_fft_renamed":/' $(SIZE_TILE)/units.json > $(SIZE_FAULT)/tile/units.json
	! $(SIZE_TABLE) --tile $(SIZE_FAULT)/tile --tile-flat $(TILE_FLAT_STAT) \
	  --out $(SIZE_FAULT)/table.rst 2> $(SIZE_FAULT)/missing.log
	grep 'FAIL dbf_tile: unit u_fft is missing' $(SIZE_FAULT)/missing.log
	sed 's/^ *[0-9][0-9]* \(.* cells\)$$/ many \1/' $(TILE_FLAT_STAT) > $(SIZE_FAULT)/flat.txt
	! $(SIZE_TABLE) --tile $(SIZE_TILE) --tile-flat $(SIZE_FAULT)/flat.txt \
	  --out $(SIZE_FAULT)/table.rst 2> $(SIZE_FAULT)/count.log
	grep 'FAIL .*no cell count' $(SIZE_FAULT)/count.log
	@echo "size-breakdown-fault: the table failed on both faulty inputs, as it must"
