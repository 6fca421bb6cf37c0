.PHONY: check-fourstate check-fourstate-fault check-scan-tile check-scan-tile-fault

# FOUR-STATE RESET
check-fourstate:
	scripts/check_fourstate.sh

check-fourstate-fault:
	scripts/check_fourstate.sh --fault

# SCAN SHIFT
# The database is not a prerequisite, so that a missing one fails the check by name
# instead of starting the layout flow.
SCAN_TILE_ODB ?= build/dbf_tile/3_4_detail_place.odb

check-scan-tile:
	scripts/check_scan_shift.sh $(SCAN_TILE_ODB)

check-scan-tile-fault:
	scripts/check_scan_shift.sh --fault $(SCAN_TILE_ODB)
