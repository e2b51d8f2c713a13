# ============================================================================
# config.mk  Tag slice synthesis settings
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME        = tp_slice
export DESIGN_NICKNAME    = tp_slice
export PLATFORM           = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(PROJECT_DIR)/rtl/tp_pkg.sv \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/tp_slice*.sv)) \
                            $(PROJECT_DIR)/rtl/tp_regfile_128x64.sv \
                            $(PROJECT_DIR)/rtl/tp_clock_gate.sv \
                            $(PROJECT_DIR)/rtl/tp_sync2.sv
export SDC_FILE           = $(PROJECT_DIR)/constraints/tp_slice.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

include $(PROJECT_DIR)/flow/synth.mk

# ABC inside Yosys's synth as well as the final speed mapping: of the three
# choices tried, it placed with the fewest cells and SLVT cells, and its
# slack was within 8 ps of the best (ABC_AREA, which broke the SLVT share)
export SYNTH_ARGS             ?=
