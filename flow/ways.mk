# ============================================================================
# ways.mk  Shadow-tag ways of the block
# ============================================================================
#
# WAYS, 12 to 16, is the block's sizing parameter. Its default is the default
# of tp_top's WAYS, which the top passes to every tag slice and the allocator.
# Synthesis gives every level the same value (flow/synth.mk), so the hardened
# partitions match the top: make WAYS=12 builds a 12-way block.

WAYS_RTL_DEFAULT := $(shell sed -n 's/^ *parameter int WAYS *= *\([0-9][0-9]*\).*/\1/p' \
                      $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/../rtl/tp_top.sv)
WAYS ?= $(WAYS_RTL_DEFAULT)

ifeq ($(filter 12 13 14 15 16,$(WAYS)),)
$(error WAYS is '$(WAYS)': give a number from 12 to 16)
endif
