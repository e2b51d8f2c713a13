# ============================================================================
# config.mk  ORFS synthesis settings for tp_top
# ============================================================================

TP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME            = tp_top
export DESIGN_NICKNAME        = tp_top
export PLATFORM               = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The partitions stay black boxes, but their RTL is read for its ports, and
# the macros inside them are known from the kit's Liberty.
export VERILOG_FILES          = $(sort $(wildcard $(TP_ROOT)/rtl/*.sv))
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SDC_FILE               = $(TP_ROOT)/constraints/tp_top.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = tp_slice tp_alloc
export SYNTH_CANONICALIZE_TCL = $(TP_ROOT)/flow/tp_top/synth_canonicalize.tcl

# Slow corner, thresholds and adder mapping as in the partitions
include $(TP_ROOT)/flow/synth.mk
