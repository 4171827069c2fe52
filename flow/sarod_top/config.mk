# Top level

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = sarod_top
export WORK_HOME = $(SAROD_ROOT)/build/sarod_top
export VERILOG_FILES := $(addprefix $(SAROD_ROOT)/,$(shell $(READ_FILE_LIST) $(SAROD_ROOT)/design.json))
export SDC_FILE = $(SAROD_ROOT)/constraints/sarod_top.func.sdc

SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist

# Give synthesis the partition's SRAM too, which it meets only inside the black-boxed partition
PARTITION_SRAM = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES += $(PARTITION_SRAM)
export ADDITIONAL_LIBS += $(PARTITION_SRAM)

# Partition views written from its placed database, one corner per session
PARTITION_RESULTS = $(SAROD_ROOT)/build/sarod_channel/results/$(PLATFORM)/sarod_channel/base
export SYNTH_BLACKBOXES = sarod_channel
export SYNTH_CANONICALIZE_TCL = $(SAROD_ROOT)/flow/sarod_top/synth_canonicalize.tcl
export ADDITIONAL_LEFS += $(PARTITION_RESULTS)/sarod_channel.lef
BLOCK_SLOW_VIEWS = $(PARTITION_RESULTS)/sarod_channel_slow.lib
BLOCK_FAST_VIEWS = $(PARTITION_RESULTS)/sarod_channel_fast.lib
BLOCK_TYP_VIEWS = $(PARTITION_RESULTS)/sarod_channel_typ.lib

# Outline from the partition's size, written by outline.py
-include $(WORK_HOME)/outline.mk

# Layer parasitics with TopMetal1, which the platform leaves out, and sign-off's spread of capacitance by corner
export LAYER_PARASITICS_FILE = $(SAROD_ROOT)/flow/sarod_top/layer_rc.tcl

# Signals reach TopMetal1 over the partitions, and TopMetal2 carries the supply
export MAX_ROUTING_LAYER = TopMetal1
export PDN_TCL = $(SAROD_ROOT)/flow/sarod_top/pdn.tcl
export POST_PDN_TCL = $(SAROD_ROOT)/flow/sarod_top/supply_taps.tcl

# Spread the ports along their windows, ten tracks apart. Packed beside the partitions' pins, the sensor ports
# left no Metal3 track at the west edge and the merged ports none at the east edge.
export PLACE_PINS_ARGS = -min_distance 10 -min_distance_in_tracks

# Let the top's logic gather at its SRAMs and pins. At 0.30 it spread over the whole strip and the statistics
# registers stood up to 2 mm from their SRAMs (T28). At 0.65 it stood within 700 um of the SRAMs at up to 62% of the
# strip's area and overflowed Metal2 to Metal4 there.
export PLACE_DENSITY = 0.45

# Place without the routability loop. Its congestion estimate stood at 1.07 through every round, from the partitions'
# blocked layers, which inflating the top's cells cannot relieve (0.00% inflation), and each round reverted the
# placement and started again (T29).
export GPL_ROUTABILITY_DRIVEN = 0

# Gather the units into the strip around the statistics SRAMs, from 300 um east of them to 700 um beyond the same
# distance west, where the register pins lie, and the output registers into the east margin
export POST_GLOBAL_PLACE_TCL = $(SAROD_ROOT)/flow/sarod_top/global_place.tcl
export TOP_STATS_SPAN = 300
export TOP_REGISTER_WIDTH = 700

# Buffer the test ports' nets in placement repair, which passes by the nets that the constraints hold constant
export PRE_RESIZE_TCL = $(SAROD_ROOT)/flow/sarod_top/pre_resize.tcl
export POST_RESIZE_TCL = $(SAROD_ROOT)/flow/sarod_top/post_resize.tcl
