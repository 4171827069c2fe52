# Top level from the clock tree to the merged GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree: scan chains and a placed trunk first, trees below its tap and on reg_clk, then repair against the built tree
export PRE_CTS_TCL = $(SAROD_ROOT)/flow/sarod_top/pre_cts.tcl
export POST_CTS_TCL = $(SAROD_ROOT)/flow/sarod_top/post_cts.tcl

# Buffer the top's own tree, which spans the strip and the central channel, with mid-sized buffers every 200 um
export TOP_CTS_BUF_DISTANCE = 200
export TOP_CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8

# Clock latency inside a partition, from the plan, for views written before the partition's tree
export TOP_PARTITION_LATENCY = 2.0

# Global route: partition pins protected from antennas, repeaters where nets turn around a partition,
# the trunk, upper tree levels and the nets past the south-east partition on Metal5 and TopMetal1.
# The three-dimensional router is used because over a partition only TopMetal1 is free, and FastRoute's layer
# assignment kept such runs on the blocked lower layers (T6).
export PRE_GLOBAL_ROUTE_TCL = $(SAROD_ROOT)/flow/sarod_top/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SAROD_ROOT)/flow/sarod_top/post_route.tcl
export GLOBAL_ROUTE_ARGS = -use_cugr -verbose -allow_congestion

# No repair in the global route stage itself: its incremental route stopped on a corrupted edge usage
# ([ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed, usage=65535, T19), and left about a thousand nets
# without pin routes (T27). The repair stage before it repairs on a global route of its own and saves the netlist,
# which this stage then routes afresh.
export SKIP_INCREMENTAL_REPAIR = 1

# Repair margins of the tree and repair stages. The layer parasitics carry sign-off's spread of capacitance by
# corner. The hold margin covers the 0.05 ns by which flat timing read hold worse than the top alone (T25n), and the
# setup margin the detours that detailed routing adds to the global route.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# Margins of the ECO on the routed top, which repairs on extracted parasitics. With setup repaired to 0.05 ns, T54
# signed off at +0.001 ns, so setup and hold repair keep 0.1 ns of setup.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 0.1

# GDS: the partitions from their routed run, and the SRAMs from the kit
export ADDITIONAL_GDS += $(PARTITION_RESULTS)/6_filled.gds $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,$(SRAM_DIR)/gds/$(macro).gds)

# Six threads from the clock tree on, as for the partition
export NUM_CORES = 6

# Routing resources kept for pin access in the top's sparse rows
export TOP_METAL2_ADJUSTMENT = 0.4
export TOP_METAL3_ADJUSTMENT = 0.3
export TOP_TOPMETAL1_ADJUSTMENT = 0.0

