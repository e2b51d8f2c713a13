# ============================================================================
# flow.mk  Partition implementation targets
# ============================================================================
#
# Included by the top Makefile, and run from the project's root. Each stage
# runs again only when the content of one of its inputs has changed.

FLOW_HOME      ?= /opt/orfs/flow
OPENROAD_EXE   ?= openroad
NUM_CORES      ?= 4
FLOW_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(FLOW_DIR)/..)

# The platform sets its own list, so this one is passed on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Another BUILD_ROOT (under build/) keeps a trial apart from the main run
BUILD_ROOT     ?= build

PARTITIONS     := tp_slice tp_alloc
FLOW_STAGES    := floorplan pdn scan taps gpl dpl

FLOW_TCL       := flow/scripts/load.tcl flow/scripts/report.tcl \
                  flow/scripts/pins.tcl flow/scripts/ties.tcl
STAMP          := flow/scripts/stamp.sh
export STAMP_SETTINGS = $(strip $(DONT_USE_CELLS) $(SYNTH_ARGS) $(ABC_AREA) $(ABC_CLOCK_PERIOD_IN_PS))

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
level_sdc = constraints/$(1).sdc $(wildcard constraints/common/*.sdc)
level_rtl = $(sort $(wildcard rtl/$(1)*.sv)) rtl/tp_regfile_128x64.sv \
            rtl/tp_clock_gate.sv rtl/tp_sync2.sv \
            $(if $(filter tp_alloc,$(1)),rtl/tp_ram_256x64.sv)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
       WORK_HOME=$(PROJECT_DIR)/$(BUILD_ROOT)/$(1)/orfs \
       FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)' \
       $(if $(SYNTH_ARGS),SYNTH_ARGS='$(SYNTH_ARGS)') \
       $(if $(ABC_AREA),ABC_AREA=$(ABC_AREA)) \
       $(if $(ABC_CLOCK_PERIOD_IN_PS),ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS))

orfs_results = $(BUILD_ROOT)/$(1)/orfs/results/asap7/$(1)/base

stage_input = $(word $(1),1_synth 2_floorplan 3_pdn 4_scan 5_taps 6_gpl)
stage_file  = $(word $(1),2_floorplan 3_pdn 4_scan 5_taps 6_gpl 7_dpl)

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
	    $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(NUM_CORES) \
	    -log $(BUILD_ROOT)/$(1)/logs/$(call stage_file,$(3)).log flow/scripts/$(2).tcl && \
	  $(STAMP) write $(BUILD_ROOT)/$(1)/$(call stage_file,$(3)).odb "$(call stage_inputs,$(1),$(2),$(3))"; \
	fi
endef

stage_inputs = $(BUILD_ROOT)/$(1)/$(call stage_input,$(3)).odb flow/scripts/$(2).tcl \
               $(FLOW_TCL) flow/$(1)/settings.tcl $(call level_sdc,$(1)) \
               $(wildcard flow/$(1)/$(2).tcl flow/$(1)/$(2)_*.tcl)

define level_rules
$(call synth_rule,$(1))
$(call stage_rule,$(1),floorplan,1,$(1)-synth)
$(call stage_rule,$(1),pdn,2,$(1)-floorplan)
$(call stage_rule,$(1),scan,3,$(1)-pdn)
$(call stage_rule,$(1),taps,4,$(1)-scan)
$(call stage_rule,$(1),gpl,5,$(1)-taps)
$(call stage_rule,$(1),dpl,6,$(1)-gpl)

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
            $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(NUM_CORES) \
            -log $(BUILD_ROOT)/$(1)/logs/$(4).log

check_rules = $(foreach mode,flow func shift,$(call level_run,$(1),$(2),$(mode),check_flow_$(2)_$(mode)) scripts/check_flow.tcl$(newline)	)$(call level_run,$(1),$(2),flow,check_floorplan_$(2)) scripts/check_floorplan.tcl

$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# CI subset: the slice from RTL through global placement
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: tp_slice-gpl
	$(call check_rules,tp_slice,6_gpl)

.PHONY: partitions
partitions: $(addsuffix -dpl,$(PARTITIONS))
