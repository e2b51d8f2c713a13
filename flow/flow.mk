# ============================================================================
# flow.mk  Partition implementation targets
# ============================================================================
#
# Included by the top Makefile, and run from the project's root. Each stage
# runs again only when the content of one of its inputs has changed.

FLOW_HOME      ?= /opt/orfs/flow
OPENROAD_EXE   ?= openroad
NUM_CORES      ?= 4

# Threads of each level's OpenROAD runs, fixed here because a run can repeat
# only at the same count. The allocator's routed stages differ slightly even
# then (run record Allocator Static Drop). NUM_CORES serves the rest.
CORES_tp_slice ?= 4
CORES_tp_alloc ?= 6
CORES_tp_top   ?= 8
level_cores     = $(or $(CORES_$(1)),$(NUM_CORES))
FLOW_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(FLOW_DIR)/..)

# The platform sets its own list, so this one is passed on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Another BUILD_ROOT (under build/) keeps a trial apart from the main run
BUILD_ROOT     ?= build

PARTITIONS     := tp_slice tp_alloc
FLOW_STAGES    := floorplan pdn scan taps gpl dpl
LATE_STAGES    := stitch cts grt drt eco final

FLOW_TCL       := flow/scripts/load.tcl flow/scripts/report.tcl \
                  flow/scripts/pins.tcl flow/scripts/ties.tcl
STAMP          := flow/scripts/stamp.sh

# Every stage's stamp carries the block's WAYS, from the package that every
# level reads
WAYS := $(shell sed -n 's/^ *localparam int WAYS *= *\([0-9][0-9]*\);.*/\1/p' $(FLOW_DIR)/../rtl/tp_pkg.sv)
ifeq ($(filter 12 13 14 15 16,$(WAYS)),)
$(error rtl/tp_pkg.sv gives WAYS as '$(WAYS)', not a number from 12 to 16)
endif
export STAMP_SETTINGS = $(strip $(DONT_USE_CELLS) $(SYNTH_ARGS) $(ABC_AREA) $(ABC_CLOCK_PERIOD_IN_PS) WAYS=$(WAYS))

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
level_sdc = constraints/$(1).sdc $(wildcard constraints/common/*.sdc)
level_rtl = rtl/tp_pkg.sv $(sort $(wildcard rtl/$(1)*.sv)) rtl/tp_regfile_128x64.sv \
            rtl/tp_clock_gate.sv rtl/tp_sync2.sv \
            $(if $(filter tp_alloc,$(1)),rtl/tp_ram_256x64.sv)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
       WORK_HOME=$(PROJECT_DIR)/$(BUILD_ROOT)/$(1)/orfs \
       FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(call level_cores,$(1)) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)' \
       $(if $(SYNTH_ARGS),SYNTH_ARGS='$(SYNTH_ARGS)') \
       $(if $(ABC_AREA),ABC_AREA=$(ABC_AREA)) \
       $(if $(ABC_CLOCK_PERIOD_IN_PS),ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS))

orfs_results = $(BUILD_ROOT)/$(1)/orfs/results/asap7/$(1)/base

stage_input = $(word $(1),1_synth 2_floorplan 3_pdn 4_scan 5_taps 6_gpl \
                          7_dpl 8_stitch 9_cts 10_grt 11_drt 12_eco)
stage_file  = $(word $(1),2_floorplan 3_pdn 4_scan 5_taps 6_gpl 7_dpl \
                          8_stitch 9_cts 10_grt 11_drt 12_eco final)

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
define synth_rule
.PHONY: $(1)-synth
$(1)-synth:
	@mkdir -p $(BUILD_ROOT)/$(1)
	@if ! $(STAMP) check $(BUILD_ROOT)/$(1)/1_synth.odb "$(call level_rtl,$(1)) flow/$(1)/config.mk flow/synth.mk $(call level_sdc,$(1))"; then \
	  $(call orfs,$(1)) clean_synth && \
	  $(call orfs,$(1)) synth && \
	  cp $(call orfs_results,$(1))/1_synth.odb $(BUILD_ROOT)/$(1)/1_synth.odb && \
	  cp $(call orfs_results,$(1))/1_2_yosys.v $(BUILD_ROOT)/$(1)/1_synth.v && \
	  $(STAMP) write $(BUILD_ROOT)/$(1)/1_synth.odb "$(call level_rtl,$(1)) flow/$(1)/config.mk flow/synth.mk $(call level_sdc,$(1))"; \
	fi
endef

# ----------------------------------------------------------------------------
# Own stages (OpenROAD)
# ----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) stage number from 1, $(4) previous target
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(4)
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@if ! $(STAMP) check $(BUILD_ROOT)/$(1)/$(call stage_file,$(3)).odb "$(call stage_inputs,$(1),$(2),$(3))"; then \
	  LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	    $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(call level_cores,$(1)) \
	    -log $(BUILD_ROOT)/$(1)/logs/$(call stage_file,$(3)).log flow/scripts/$(2).tcl && \
	  $(STAMP) write $(BUILD_ROOT)/$(1)/$(call stage_file,$(3)).odb "$(call stage_inputs,$(1),$(2),$(3))"; \
	fi
endef

stage_inputs = $(BUILD_ROOT)/$(1)/$(call stage_input,$(3)).odb flow/scripts/$(2).tcl \
               $(FLOW_TCL) flow/$(1)/settings.tcl $(call level_sdc,$(1)) \
               $(wildcard flow/$(1)/$(2).tcl flow/$(1)/$(2)_*.tcl) \
               $(if $(filter $(2),$(LATE_STAGES)),$(LATE_TCL) flow/$(1)/backend.tcl) \
               $(if $(filter $(2),$(HOOKED_STAGES)),$(wildcard flow/$(1)/hooks.tcl)) \
               $(ROUTED_TCL_$(2)) $(MIRROR_TCL_$(2)) $(PART_TCL_$(2)) $(HOOK_TCL_$(1)_$(2))

# The stages after placement time both corners and read the level's
# back-end settings, and those on routed databases extract
LATE_TCL       := flow/scripts/load_corners.tcl
ROUTED_TCL_drt   := flow/scripts/routed.tcl
ROUTED_TCL_eco   := flow/scripts/routed.tcl flow/scripts/extract.tcl flow/scripts/threshold.tcl
ROUTED_TCL_final := flow/scripts/routed.tcl flow/scripts/extract.tcl

# The placement and tree stages mirror cells in a session of their own
MIRROR_TCL_dpl   := flow/scripts/mirror.tcl flow/scripts/mirror_session.tcl
MIRROR_TCL_cts   := $(MIRROR_TCL_dpl)

# The tree stage sources its branch balancing
PART_TCL_cts     := flow/scripts/clock_balance.tcl

# A level may give the shared routing and final stages steps of its own,
# and the allocator's global route swaps thresholds as the ECO stage does
HOOKED_STAGES  := grt eco final
HOOK_TCL_tp_alloc_grt := flow/scripts/threshold.tcl

define level_rules
$(call synth_rule,$(1))
$(call stage_rule,$(1),floorplan,1,$(1)-synth)
$(call stage_rule,$(1),pdn,2,$(1)-floorplan)
$(call stage_rule,$(1),scan,3,$(1)-pdn)
$(call stage_rule,$(1),taps,4,$(1)-scan)
$(call stage_rule,$(1),gpl,5,$(1)-taps)
$(call stage_rule,$(1),dpl,6,$(1)-gpl)
$(call stage_rule,$(1),stitch,7,$(1)-dpl)
$(call stage_rule,$(1),cts,8,$(1)-stitch)
$(call stage_rule,$(1),grt,9,$(1)-cts)
$(call stage_rule,$(1),drt,10,$(1)-grt)
$(call stage_rule,$(1),eco,11,$(1)-drt)
$(call stage_rule,$(1),final,12,$(1)-eco)

.PHONY: $(1)-check $(1)-timing $(1)-image $(1)-congestion
$(1)-check: $(1)-dpl
	$(call check_rules,$(1),7_dpl)

$(1)-timing: $(1)-dpl
	$(foreach mode,func shift,$(call level_run,$(1),7_dpl,$(mode),timing_$(mode)) flow/scripts/timing.tcl$(newline)	)

$(1)-image: $(1)-dpl
	QT_QPA_PLATFORM=offscreen $(call level_run,$(1),7_dpl,flow,image) flow/scripts/image.tcl

$(1)-congestion: $(1)-dpl
	$(call level_run,$(1),7_dpl,flow,congestion) flow/scripts/congestion.tcl
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
define newline


endef

# $(1) level, $(2) database, $(3) mode, $(4) log; the command's script follows
level_run = LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) FLOW_HOME=$(FLOW_HOME) \
            DONT_USE_CELLS='$(DONT_USE_CELLS)' CHECK_STAGE=$(2) \
            $(if $(filter-out flow,$(3)),SIGNOFF_MODE=$(3)) \
            $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(call level_cores,$(1)) \
            -log $(BUILD_ROOT)/$(1)/logs/$(4).log

check_rules = $(foreach mode,flow func shift,$(call level_run,$(1),$(2),$(mode),check_flow_$(2)_$(mode)) scripts/check_flow.tcl$(newline)	)$(call level_run,$(1),$(2),flow,check_floorplan_$(2)) scripts/check_floorplan.tcl

$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# GDS, hand-off views and sign-off
# ----------------------------------------------------------------------------
KIT             := $(FLOW_HOME)/platforms/asap7
MACRO_LIB_DIR   := build/macro_libs
PARTITION_VIEWS := lef slow typical fast

level_macros    = fakeregfile_128x64 $(if $(filter tp_alloc,$(1)),fakeram_256x64)
view_inputs     = $(BUILD_ROOT)/$(1)/final.odb $(BUILD_ROOT)/$(1)/final.spef \
                  $(call level_sdc,$(1)) flow/scripts/abstract.tcl

# $(1) level, $(2) view
define view_rule
$(BUILD_ROOT)/$(1)/views/$(1)$(if $(filter lef,$(2)),.lef,_$(2).lib): $(1)-final
	@mkdir -p $(BUILD_ROOT)/$(1)/views
	@if ! $(STAMP) check $$@ "$(call view_inputs,$(1))"; then \
	  ABSTRACT_DESIGN=$(1) ABSTRACT_VIEW=$(2) ABSTRACT_OUT=$(BUILD_ROOT)/$(1)/views \
	  ABSTRACT_ODB=$(BUILD_ROOT)/$(1)/final.odb ABSTRACT_SPEF=$(BUILD_ROOT)/$(1)/final.spef \
	  ABSTRACT_CLOCK_TREE_BUILT=1 ABSTRACT_SDC=constraints/$(1).sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(call level_cores,$(1)) \
	    -log $(BUILD_ROOT)/$(1)/logs/view_$(2).log flow/scripts/abstract.tcl && \
	  $(STAMP) write $$@ "$(call view_inputs,$(1))"; \
	fi
endef

define late_rules
.PHONY: $(1)-gds $(1)-views $(1)-signoff $(1)-layout-image
$(1)-gds: $(1)-final
	@if ! $(STAMP) check $(BUILD_ROOT)/$(1)/final.gds "$(BUILD_ROOT)/$(1)/final.def flow/scripts/gds.sh"; then \
	  LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) FLOW_HOME=$(FLOW_HOME) \
	  MACRO_LEFS='$(foreach macro,$(call level_macros,$(1)),$(KIT)/lef/$(macro).lef)' \
	    flow/scripts/gds.sh > $(BUILD_ROOT)/$(1)/logs/gds.log 2>&1 && \
	  $(STAMP) write $(BUILD_ROOT)/$(1)/final.gds "$(BUILD_ROOT)/$(1)/final.def flow/scripts/gds.sh"; \
	fi

$(1)-views: $(foreach view,$(PARTITION_VIEWS),$(BUILD_ROOT)/$(1)/views/$(1)$(if $(filter lef,$(view)),.lef,_$(view).lib))

$(1)-signoff: $(1)-gds macro-libs
	signoff run signoff/$(1).toml -j $(call level_cores,$(1)) --out $(BUILD_ROOT)/$(1)/signoff

# A palette of 32 colours keeps the committed picture small
$(1)-layout-image: $(1)-final
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=doc/images/$(1)_routed.png \
	  $(call level_run,$(1),final,flow,layout_image) flow/scripts/layout_image.tcl
	convert doc/images/$(1)_routed.png -resize 640x -colors 32 -strip doc/images/$(1)_routed.png
endef

$(foreach level,$(PARTITIONS),$(eval $(call late_rules,$(level))))
$(foreach level,$(PARTITIONS),$(foreach view,$(PARTITION_VIEWS),$(eval $(call view_rule,$(level),$(view)))))

# Sign-off reads the macros' timing from these copies, whose placeholder
# internal power is removed; the specification's estimates stand in for it
.PHONY: macro-libs
macro-libs:
	$(PYTHON) flow/scripts/macro_power.py --out $(MACRO_LIB_DIR) \
	  $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Workload power estimate of a stage database
# ----------------------------------------------------------------------------
# A development estimate from the tree stage on, never sign-off (Partition
# Implementation Flow, section Power Estimate). It reads the stage's database
# as it stands and builds no stage.
STAGE ?= 10_grt

define power_rule
.PHONY: $(1)-power-estimate
$(1)-power-estimate: macro-libs
	$(PYTHON) scripts/power_estimate.py --level $(1) --stage $(STAGE) --jobs $(call level_cores,$(1)) \
	  --build $(BUILD_ROOT) --out $(BUILD_ROOT)/$(1)/power_estimate
endef

$(foreach level,$(PARTITIONS),$(eval $(call power_rule,$(level))))

# ----------------------------------------------------------------------------
# CI subset: the slice from RTL through global placement
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: tp_slice-gpl
	$(call check_rules,tp_slice,6_gpl)

.PHONY: partitions
partitions: $(addsuffix -dpl,$(PARTITIONS))

# ----------------------------------------------------------------------------
# Digests of a build, for comparison with a rebuild elsewhere
# ----------------------------------------------------------------------------
DIGEST_FILES = $(foreach level,$(LEVELS),$(wildcard $(BUILD_ROOT)/$(level)/*.odb \
               $(BUILD_ROOT)/$(level)/views/*.lef $(BUILD_ROOT)/$(level)/views/*.lib \
               $(BUILD_ROOT)/$(level)/1_synth.v $(BUILD_ROOT)/$(level)/final.v \
               $(BUILD_ROOT)/$(level)/final.spef $(BUILD_ROOT)/$(level)/final.def \
               $(BUILD_ROOT)/$(level)/final.gds))

.PHONY: digests
digests:
	@test -n "$(DIGEST_FILES)" || { echo "digests: no build in $(BUILD_ROOT)" >&2; exit 1; }
	@echo "Commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ', with changes')"
	@sha256sum $(DIGEST_FILES) | sed 's|  $(BUILD_ROOT)/| |'
