# Partition back end

# Placement: the SRAM read registers at their pins, spare cells and scan chains, all after global placement
export POST_GLOBAL_PLACE_TCL = $(SAROD_ROOT)/flow/sarod_channel/global_place.tcl
export SPARE_PITCH = 200
export SPARE_CLOCK = clk
export SCAN_CHAIN_LIMIT = 450

# Cover every cell within 140 um of a spare flop, which leaves 10 um of the 150 um limit to legalization
export SPARE_REACH = 140

# Clock tree with repeaters every 200 um, since 100 um took the gated branches to 12 levels and 2.4 ns
export CTS_BUF_DISTANCE = 200
export CLOCK_EDIT_TCL = $(SAROD_ROOT)/flow/sarod_channel/read_clock_skew.tcl

# Clock tree checks
export READ_REGISTER_REACH = 100
export CLOCK_INSERTION_LIMIT = 2.0

# Routing with six threads
export NUM_CORES = 6

# Decap in most of the free row space before detailed routing. The logic, the SRAMs and the fill cells alone give
# 29% Activ against the kit's global minimum of 35%, and decap has about twice the Activ of a fill cell (P7).
# After routing it would break Metal1 spacing, since the cell is Metal1 almost whole.
export PRE_DETAIL_ROUTE_TCL = $(SAROD_ROOT)/flow/insert_decap.tcl
export DECAP_PERCENT = 95

# Hold margin of the ECO, which covers the 12% lower RC that sign-off takes at the fast corner
export ECO_HOLD_MARGIN = 0.1

# Fill below TopMetal1 and on TopMetal2 outside the top's supply lanes
export USE_FILL = 1
export PRE_DENSITY_FILL_TCL = $(SAROD_ROOT)/flow/sarod_channel/fill_rules.tcl
export POST_DENSITY_FILL_TCL = $(SAROD_ROOT)/flow/sarod_channel/fill_lanes.tcl
include $(SAROD_ROOT)/flow/sarod_channel/lanes.mk

# Stream the SRAMs' layout with the cells
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
