# ============================================================================
# Makefile  Build, test and sign-off targets of the tier partitioner
# ============================================================================

SHELL     := /bin/bash
LEVELS    := tp_top tp_slice tp_alloc
SIGNOFF   ?= signoff
JOBS      ?= 4
PYTHON    ?= python3

.PHONY: all ci model-test cases reset-sim reset-sim-netlist bench bench-extra bench-ways faults mutants coverage early flow help
all: flow

include flow/flow.mk
include flow/tp_top/tp_top.mk
include scripts/checks.mk
include scripts/handoff.mk

help:
	@echo "ci          tests that CI runs on every landing"
	@echo "model-test  reference model tests"
	@echo "cases       regenerate tests/cases from the reference model"
	@echo "bench       sign-off design and bench checks at every level"
	@echo "bench-extra top-level testbench runs past the sign-off bench's twelve"
	@echo "bench-ways  top-level testbench on a 12-way build"
	@echo "faults      sign-off's planted faults of the levels whose tests need no layout"
	@echo "mutants     sign-off mutant check at every level"
	@echo "coverage    sign-off line and branch coverage at every level"
	@echo "reset-sim   four-state reset simulation of the top (Icarus)"
	@echo "early       sign-off's early checks of every level's constraints"
	@echo "ci-flow     the slice from RTL through global placement, with checks"
	@echo "flow        every level through detailed placement"

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q tests

# Cases of the sign-off benches at the RTL's WAYS, and of a smaller build
BENCH_WAYS       := 12
BENCH_WAYS_CASES := tests/cases/ways$(BENCH_WAYS)

cases:
	$(PYTHON) tests/gen_cases.py
	$(PYTHON) tests/gen_cases.py --ways $(BENCH_WAYS) --out $(BENCH_WAYS_CASES)

reset-sim:
	$(PYTHON) scripts/reset_sim.py

reset-sim-netlist: tp_top-synth tp_slice-synth tp_alloc-synth
	$(PYTHON) scripts/reset_sim.py --netlist

# ----------------------------------------------------------------------------
# Function checks of sign-off, one output folder per level and group
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) lock
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(JOBS) \
	    --out build/ci/$$level-bench || exit 1; \
	done

# The sign-off bench takes twelve runs. The runs past them are the top's and
# the allocator's [[extra_bench]], which sign-off runs only for mutants and
# coverage, so they also run here on the RTL as it is.
bench-extra:
	$(PYTHON) scripts/bench_ways.py --ways $(WAYS) --cases tests/cases \
	  --runs-from signoff/tp_top.toml --runs-from signoff/tp_alloc.toml --build build/bench-extra \
	  --name bench-extra -j $(JOBS)

bench-ways:
	$(PYTHON) scripts/bench_ways.py --ways $(BENCH_WAYS) --cases $(BENCH_WAYS_CASES) \
	  --build build/bench-ways -j $(JOBS)

# Each [[fault]] of these levels is an RTL fault that a test must catch
FAULT_LEVELS := tp_top tp_alloc

faults:
	@for level in $(FAULT_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only faults -j $(JOBS) \
	    --out build/ci/$$level-faults || exit 1; \
	done

mutants:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j $(JOBS) \
	    --out build/ci/$$level-mutants || exit 1; \
	done

coverage:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage -j $(JOBS) \
	    --out build/ci/$$level-coverage || failed=1; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Early sign-off: the slice as placed, the others as synthesized
# ----------------------------------------------------------------------------
early: ci-flow tp_alloc-synth tp_top-synth macro-libs
	$(SIGNOFF) run signoff/tp_slice.toml --early build/tp_slice/6_gpl.odb -j $(JOBS) \
	  --out build/ci/tp_slice-early
	$(SIGNOFF) run signoff/tp_alloc.toml --early build/tp_alloc/1_synth.v -j $(JOBS) \
	  --out build/ci/tp_alloc-early
	$(SIGNOFF) run signoff/tp_top.toml --early build/tp_top/1_synth.v -j $(JOBS) \
	  --out build/ci/tp_top-early

flow: tp_top-dpl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	@passed=0; failed=0; \
	for target in model-test reset-sim bench bench-extra bench-ways faults mutants coverage ci-flow early; do \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); echo "ci: $$target passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$target FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------
# Every level is built to GDS and views, then signed off whole, partitions
# before the top, and then the project's own checks run. The steps run in
# order with -k, so that a failed step stops none of the others and one run
# lists all that is open, and the target fails when any step failed.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_LEVELS := tp_slice tp_alloc tp_top
SIGNOFF_BUILD  := macro-libs tp_slice-gds tp_slice-views tp_alloc-gds tp_alloc-views tp_top-gds tp_top-views
SIGNOFF_STEPS  := signoff-build $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-checks
SIGNOFF_FLAGS  ?=

.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_STEPS)

# The two partitions build side by side (6 and 4 threads), and the top
# (8 threads) follows their views
signoff-build:
	$(MAKE) --no-print-directory -k -j2 $(SIGNOFF_BUILD)

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(call level_cores,$*) $(SIGNOFF_FLAGS) --out $(subst {level},$*,$(SIGNOFF_OUT))

signoff-checks:
	$(MAKE) --no-print-directory design-checks
