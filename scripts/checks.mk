# ============================================================================
# checks.mk  Targets of the project's own design checks
# ============================================================================
#
# Included by the top Makefile and run from the project's root. Each check
# reads the latest stamped database of every level, or sign-off's netlists,
# parasitics and reports where they belong to the level's final database, and
# fails on anything it cannot read.

PYTHON          ?= python3
NUM_CORES       ?= 4
CHECK_JOBS      := $(shell n=$(NUM_CORES); [ $$n -gt 4 ] && n=4; echo $$n)

# Sign-off's output folder of each level, as make signoff writes it, and the
# folders that the checks read (that one and any other signoff_TAG run). A
# check takes the newest report of the level's current final database.
SIGNOFF_OUT     ?= build/{level}/signoff
SIGNOFF_READ    ?= build/{level}/signoff*

# Top regions' H-tree tap nets, beside the partitions' clk pins
CLOCK_TAP_NETS  ?= clock_tap_centre clock_tap_west clock_tap_east clock_tap_south

DESIGN_CHECKS   := scan-shift flat-timing clock-tree clock-slew floorplan-targets \
                   slvt-share hold-buffers ir-sum

.PHONY: design-checks design-check-faults $(DESIGN_CHECKS)

scan-shift:
	$(PYTHON) scripts/scan_shift.py --jobs $(CHECK_JOBS) --signoff '$(SIGNOFF_READ)'

flat-timing:
	$(PYTHON) scripts/flat_timing.py --jobs $(CHECK_JOBS) --signoff '$(SIGNOFF_READ)'

clock-tree:
	$(PYTHON) scripts/clock_tree.py --tap-nets $(CLOCK_TAP_NETS) --signoff '$(SIGNOFF_READ)'

clock-slew:
	$(PYTHON) scripts/clock_slew.py --jobs $(CHECK_JOBS) --signoff '$(SIGNOFF_READ)'

floorplan-targets:
	$(PYTHON) scripts/floorplan_targets.py

slvt-share:
	$(PYTHON) scripts/cell_share.py slvt_share

hold-buffers:
	$(PYTHON) scripts/cell_share.py hold_buffers

ir-sum:
	$(PYTHON) scripts/ir_sum.py --signoff '$(SIGNOFF_READ)'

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

# Each check fed one bad input made from the current outputs, where it must fail
design-check-faults:
	$(PYTHON) scripts/check_faults.py --jobs $(CHECK_JOBS)
