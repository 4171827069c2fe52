# Channel partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesize and place the partition on eight threads, since it is built ahead of the top with nothing beside it
export NUM_CORES = 8

export DESIGN_NAME = sarod_channel
export WORK_HOME = $(SAROD_ROOT)/build/sarod_channel
export VERILOG_FILES := $(addprefix $(SAROD_ROOT)/,$(shell $(READ_FILE_LIST) $(SAROD_ROOT)/designs/sarod_channel.json))
export SDC_FILE = $(SAROD_ROOT)/constraints/sarod_channel.func.sdc

SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist

# Outline from the synthesized area, written by outline.py
-include $(WORK_HOME)/outline.mk

# Signals stay below TopMetal1, which carries the partition's supply pins
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(SAROD_ROOT)/flow/sarod_channel/pdn.tcl

# Settings of the stages after the floorplan, kept apart so that changing them reruns no synthesis
include $(SAROD_ROOT)/flow/sarod_channel/backend.mk
