# ============================================================================
# checks.mk
# Four-state reset and scan shift simulations
# ============================================================================

PYTHON     ?= python3
CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
XCHECK_DIR ?= $(abspath $(CHECKS_DIR)/../build/xcheck)
SCAN_DIR   ?= $(abspath $(CHECKS_DIR)/../build/scan_shift)

.PHONY: xcheck scan-sim-slice scan-sim-top

# ----------------------------------------------------------------------------
# Four-state reset, on RTL
# ----------------------------------------------------------------------------
# Both levels run, so that one call shows every failure
xcheck:
	@status=0; \
	XCHECK_DIR=$(XCHECK_DIR) $(CHECKS_DIR)/xcheck/xcheck.sh tmu_slice || status=1; \
	XCHECK_DIR=$(XCHECK_DIR) $(CHECKS_DIR)/xcheck/xcheck.sh sacele_tmu || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift, on placed netlists
# ----------------------------------------------------------------------------
scan-sim-slice: slice-place
	$(PYTHON) $(CHECKS_DIR)/scan_shift/scan_shift.py tmu_slice --work $(SCAN_DIR)

# The top's netlist holds the slice as a black box, whose model is the
# slice's own placed netlist.
scan-sim-top: top-place
	$(PYTHON) $(CHECKS_DIR)/scan_shift/scan_shift.py sacele_tmu --work $(SCAN_DIR)
