# ============================================================================
# tp_top.mk  Top-level implementation targets
# ============================================================================
#
# Included after flow/flow.mk by the project's Makefile, and run from the
# project's root. Each stage runs again only when the content of one of its
# inputs has changed.

ifeq ($(origin FLOW_STAGES),undefined)
include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/../flow.mk
endif

TOP_DIR   := $(BUILD_ROOT)/tp_top
VIEW_DIR  := $(TOP_DIR)/views
VIEWS     := lef slow typical fast

# The partitions enter as their final views (LEF and Liberty of each corner,
# each written in its own session by flow.mk). A stage name instead gives
# abstracts written here from that stage's database, for a top that starts
# before the partitions are routed; TOP_PARTITION_STAGE_tp_alloc, for one,
# sets it for one partition alone.
TOP_PARTITION_STAGE ?= views
partition_stage      = $(or $(TOP_PARTITION_STAGE_$(1)),$(TOP_PARTITION_STAGE))
partition_stage_file = $(patsubst $(call partition_stage,$(1)):%,%,$(filter $(call partition_stage,$(1)):%,\
                       floorplan:2_floorplan pdn:3_pdn scan:4_scan taps:5_taps gpl:6_gpl dpl:7_dpl \
                       stitch:8_stitch cts:9_cts grt:10_grt drt:11_drt eco:12_eco))
partition_odb        = $(BUILD_ROOT)/$(1)/$(call partition_stage_file,$(1)).odb
partition_has_tree   = $(filter cts grt drt eco,$(call partition_stage,$(1)))
view_name            = $(1)$(if $(filter lef,$(2)),.lef,_$(2).lib)
view_file            = $(VIEW_DIR)/$(call view_name,$(1),$(2))
# A Liberty view comes with its early arcs in a second file
view_sources         = $(1)/$(call view_name,$(2),$(3))$(if $(filter-out lef,$(3)), $(1)/$(2)_$(3)_early.lib)

# TOP_PARTITION_DEPS= (empty) reads the views or databases as they stand,
# without bringing the partitions up to date first
TOP_PARTITION_DEPS ?= yes

TOP_VIEW_FILES := $(foreach partition,$(PARTITIONS),$(foreach view,$(VIEWS),$(call view_file,$(partition),$(view))))
TOP_TCL        := $(FLOW_TCL) flow/tp_top/settings.tcl flow/tp_top/fences.tcl \
                  $(call level_sdc,tp_top) $(TOP_VIEW_FILES)
TOP_LATE_TCL   := flow/scripts/load_corners.tcl flow/tp_top/backend.tcl
TOP_HOOKS      := flow/tp_top/hooks.tcl flow/tp_top/htree.tcl
TOP_RTL        := $(sort $(wildcard rtl/*.sv))

top_run = LEVEL=tp_top BUILD_DIR=$(TOP_DIR) FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
          $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(CORES_tp_top)

# ----------------------------------------------------------------------------
# Synthesis (ORFS), partitions as black boxes
# ----------------------------------------------------------------------------
TOP_SYNTH_INPUTS := $(TOP_RTL) flow/tp_top/config.mk flow/tp_top/synth_canonicalize.tcl \
                    flow/synth.mk $(call level_sdc,tp_top)

.PHONY: tp_top-synth
tp_top-synth:
	@mkdir -p $(TOP_DIR)/reports
	@if ! $(STAMP) check $(TOP_DIR)/1_synth.v "$(TOP_SYNTH_INPUTS)"; then \
	  $(call orfs,tp_top) clean_synth && \
	  $(call orfs,tp_top) $(PROJECT_DIR)/$(call orfs_results,tp_top)/1_2_yosys.v && \
	  cp $(call orfs_results,tp_top)/1_2_yosys.v $(TOP_DIR)/1_synth.v && \
	  cp $(BUILD_ROOT)/tp_top/orfs/reports/asap7/tp_top/base/synth_stat.txt $(TOP_DIR)/reports/synth_stat.txt && \
	  $(STAMP) write $(TOP_DIR)/1_synth.v "$(TOP_SYNTH_INPUTS)"; \
	fi

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# $(1) partition, $(2) view. The stamp, not the file's age, decides.
define top_view_rule
.PHONY: $(call view_file,$(1),$(2))
ifeq ($(call partition_stage,$(1)),views)
$(call view_file,$(1),$(2)): $(if $(TOP_PARTITION_DEPS),$(BUILD_ROOT)/$(1)/views/$(call view_name,$(1),$(2)))
	@mkdir -p $(VIEW_DIR)
	@if ! $(STAMP) check $$@ "$(call view_sources,$(BUILD_ROOT)/$(1)/views,$(1),$(2))"; then \
	  cp $(call view_sources,$(BUILD_ROOT)/$(1)/views,$(1),$(2)) $(VIEW_DIR)/ && \
	  $(STAMP) write $$@ "$(call view_sources,$(BUILD_ROOT)/$(1)/views,$(1),$(2))"; \
	fi
else
$(call view_file,$(1),$(2)): $(if $(TOP_PARTITION_DEPS),$(1)-$(call partition_stage,$(1)))
	@mkdir -p $(VIEW_DIR) $(TOP_DIR)/logs
	@if ! $(STAMP) check $$@ "$(call partition_odb,$(1)) $(call level_sdc,$(1)) flow/scripts/abstract.tcl"; then \
	  ABSTRACT_DESIGN=$(1) ABSTRACT_VIEW=$(2) ABSTRACT_OUT=$(VIEW_DIR) \
	  ABSTRACT_ODB=$(call partition_odb,$(1)) ABSTRACT_SDC=constraints/$(1).sdc FLOW_HOME=$(FLOW_HOME) \
	  $(if $(call partition_has_tree,$(1)),ABSTRACT_CLOCK_TREE_BUILT=1) \
	    $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(CORES_tp_top) \
	    -log $(TOP_DIR)/logs/view_$(1)_$(2).log flow/scripts/abstract.tcl && \
	  $(STAMP) write $$@ "$(call partition_odb,$(1)) $(call level_sdc,$(1)) flow/scripts/abstract.tcl"; \
	fi
endif
endef

$(foreach partition,$(PARTITIONS),$(foreach view,$(VIEWS),$(eval $(call top_view_rule,$(partition),$(view)))))

.PHONY: tp_top-partition-views
tp_top-partition-views: $(TOP_VIEW_FILES)

# ----------------------------------------------------------------------------
# Own and shared stages (OpenROAD)
# ----------------------------------------------------------------------------
# $(1) stage, $(2) script, $(3) input, $(4) output, $(5) previous target,
# $(6) further inputs
define top_stage_rule
.PHONY: tp_top-$(1)
tp_top-$(1): $(5)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@if ! $(STAMP) check $(TOP_DIR)/$(4) "$(TOP_DIR)/$(3) $(2) $(TOP_TCL) $(6)"; then \
	  $(top_run) -log $(TOP_DIR)/logs/$(basename $(4)).log $(2) && \
	  $(STAMP) write $(TOP_DIR)/$(4) "$(TOP_DIR)/$(3) $(2) $(TOP_TCL) $(6)"; \
	fi
endef

$(eval $(call top_stage_rule,link,flow/tp_top/link.tcl,1_synth.v,1_synth.odb,tp_top-synth tp_top-partition-views))
$(eval $(call top_stage_rule,floorplan,flow/tp_top/floorplan.tcl,1_synth.odb,2_floorplan.odb,tp_top-link))
$(eval $(call top_stage_rule,pdn,flow/tp_top/pdn.tcl,2_floorplan.odb,3_pdn.odb,tp_top-floorplan))
$(eval $(call top_stage_rule,scan,flow/scripts/scan.tcl,3_pdn.odb,4_scan.odb,tp_top-pdn))
$(eval $(call top_stage_rule,taps,flow/scripts/taps.tcl,4_scan.odb,5_taps.odb,tp_top-scan))
$(eval $(call top_stage_rule,gpl,flow/tp_top/gpl.tcl,5_taps.odb,6_gpl.odb,tp_top-taps,flow/tp_top/reset_tree.tcl))
$(eval $(call top_stage_rule,dpl,flow/tp_top/dpl.tcl,6_gpl.odb,7_dpl.odb,tp_top-gpl,$(MIRROR_TCL_dpl)))
$(eval $(call top_stage_rule,stitch,flow/tp_top/stitch.tcl,7_dpl.odb,8_stitch.odb,tp_top-dpl,flow/tp_top/backend.tcl))
$(eval $(call top_stage_rule,cts,flow/tp_top/cts.tcl,8_stitch.odb,9_cts.odb,tp_top-stitch,$(TOP_LATE_TCL) flow/tp_top/htree.tcl))
$(eval $(call top_stage_rule,grt,flow/scripts/grt.tcl,9_cts.odb,10_grt.odb,tp_top-cts,$(TOP_LATE_TCL) $(TOP_HOOKS)))
$(eval $(call top_stage_rule,drt,flow/scripts/drt.tcl,10_grt.odb,11_drt.odb,tp_top-grt,$(TOP_LATE_TCL) flow/scripts/routed.tcl))
$(eval $(call top_stage_rule,eco,flow/scripts/eco.tcl,11_drt.odb,12_eco.odb,tp_top-drt,$(TOP_LATE_TCL) $(TOP_HOOKS) flow/scripts/routed.tcl flow/scripts/extract.tcl flow/scripts/threshold.tcl))
$(eval $(call top_stage_rule,final,flow/scripts/final.tcl,12_eco.odb,final.odb,tp_top-eco,$(TOP_LATE_TCL) $(TOP_HOOKS) flow/scripts/routed.tcl flow/scripts/extract.tcl))

.PHONY: tp_top-place
tp_top-place: tp_top-dpl

# ----------------------------------------------------------------------------
# GDS, picture and sign-off
# ----------------------------------------------------------------------------
# The partitions' own GDS are merged into the top's
TOP_GDS_INPUTS := $(TOP_DIR)/final.def flow/scripts/gds.sh \
                  $(wildcard $(foreach partition,$(PARTITIONS),$(BUILD_ROOT)/$(partition)/final.gds))

.PHONY: tp_top-gds tp_top-layout-image tp_top-signoff
tp_top-gds: tp_top-final
	@if ! $(STAMP) check $(TOP_DIR)/final.gds "$(TOP_GDS_INPUTS)"; then \
	  LEVEL=tp_top BUILD_DIR=$(TOP_DIR) FLOW_HOME=$(FLOW_HOME) \
	  MACRO_LEFS='$(foreach partition,$(PARTITIONS),$(call view_file,$(partition),lef))' \
	  PARTITION_GDS='$(foreach partition,$(PARTITIONS),$(BUILD_ROOT)/$(partition)/final.gds)' \
	    flow/scripts/gds.sh > $(TOP_DIR)/logs/gds.log 2>&1 && \
	  $(STAMP) write $(TOP_DIR)/final.gds "$(TOP_GDS_INPUTS)"; \
	fi

tp_top-layout-image: tp_top-final
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=doc/images/tp_top_layout.png LEVEL=tp_top BUILD_DIR=$(TOP_DIR) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit -log $(TOP_DIR)/logs/layout_image.log \
	  flow/scripts/layout_image.tcl
	convert doc/images/tp_top_layout.png -resize 640x -colors 32 -strip doc/images/tp_top_layout.png

# Hand-off views of the top, one OpenROAD session a view, beside its GDS,
# netlist and parasitics
HANDOFF_DIR    := $(TOP_DIR)/handoff
handoff_file    = $(HANDOFF_DIR)/tp_top$(if $(filter lef,$(1)),.lef,_$(1).lib)
handoff_inputs := $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(call level_sdc,tp_top) \
                  flow/scripts/abstract.tcl $(TOP_VIEW_FILES)

define handoff_rule
$(call handoff_file,$(1)): tp_top-final
	@mkdir -p $(HANDOFF_DIR)
	@if ! $(STAMP) check $$@ "$(handoff_inputs)"; then \
	  ABSTRACT_DESIGN=tp_top ABSTRACT_VIEW=$(1) ABSTRACT_OUT=$(HANDOFF_DIR) \
	  ABSTRACT_ODB=$(TOP_DIR)/final.odb ABSTRACT_SPEF=$(TOP_DIR)/final.spef \
	  ABSTRACT_PARTITION_VIEWS=$(VIEW_DIR) ABSTRACT_CLOCK_TREE_BUILT=1 \
	  ABSTRACT_SDC=constraints/tp_top.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(CORES_tp_top) \
	    -log $(TOP_DIR)/logs/handoff_$(1).log flow/scripts/abstract.tcl && \
	  $(STAMP) write $$@ "$(handoff_inputs)"; \
	fi
endef

$(foreach view,$(VIEWS),$(eval $(call handoff_rule,$(view))))

.PHONY: tp_top-views
tp_top-views: $(foreach view,$(VIEWS),$(call handoff_file,$(view)))

# The IR source points under the bump pads, written into the sign-off
# configuration's own file from the power grid
.PHONY: tp_top-bumps
tp_top-bumps: tp_top-pdn
	BUILD_DIR=$(TOP_DIR) SOURCES_OUT=signoff/tp_top.bumps.toml $(OPENROAD_EXE) -no_init -no_splash -exit \
	  -log $(TOP_DIR)/logs/bump_sources.log flow/tp_top/bump_sources.tcl

tp_top-signoff: tp_top-gds macro-libs
	signoff run signoff/tp_top.toml -j $(CORES_tp_top) --out $(TOP_DIR)/signoff
