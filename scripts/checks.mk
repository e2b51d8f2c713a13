# ============================================================================
# checks.mk  Targets of the project's own design checks
# ============================================================================
#
# Included by the top Makefile and run from the project's root. Each check
# reads the latest stamped database of every level, or sign-off's reports and
# parasitics where they exist, and fails on anything it cannot read.

PYTHON          ?= python3
NUM_CORES       ?= 4
CHECK_JOBS      := $(shell n=$(NUM_CORES); [ $$n -gt 4 ] && n=4; echo $$n)

# Top regions' H-tree tap nets, beside the partitions' clk pins
CLOCK_TAP_NETS  ?= *tap*

DESIGN_CHECKS   := scan-shift flat-timing slvt-share hold-buffers clock-tree ir-sum

.PHONY: design-checks $(DESIGN_CHECKS)

scan-shift:
	$(PYTHON) scripts/scan_shift.py --jobs $(CHECK_JOBS)

flat-timing:
	$(PYTHON) scripts/flat_timing.py --jobs $(CHECK_JOBS)

slvt-share:
	$(PYTHON) scripts/cell_share.py slvt_share

hold-buffers:
	$(PYTHON) scripts/cell_share.py hold_buffers

clock-tree:
	$(PYTHON) scripts/clock_tree.py --tap-nets '$(CLOCK_TAP_NETS)'

ir-sum:
	$(PYTHON) scripts/ir_sum.py

# Every check runs, and the target fails when one of them fails
design-checks:
	@passed=0; failed=0; \
	for target in $(DESIGN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "design-checks: $$target failed"; \
	  fi; \
	done; \
	echo "design-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
