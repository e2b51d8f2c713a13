# ============================================================================
# config.mk  Allocator synthesis settings
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME        = tp_alloc
export DESIGN_NICKNAME    = tp_alloc
export PLATFORM           = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(PROJECT_DIR)/rtl/tp_pkg.sv \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/tp_alloc*.sv)) \
                            $(PROJECT_DIR)/rtl/tp_regfile_128x64.sv \
                            $(PROJECT_DIR)/rtl/tp_ram_256x64.sv \
                            $(PROJECT_DIR)/rtl/tp_clock_gate.sv \
                            $(PROJECT_DIR)/rtl/tp_sync2.sv
export SDC_FILE           = $(PROJECT_DIR)/constraints/tp_alloc.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(PROJECT_DIR)/flow/synth.mk

# Only the final ABC speed mapping: it placed 39 ps better than ABC inside
# Yosys's synth as well, on the same RTL
export SYNTH_ARGS             ?= -noabc
