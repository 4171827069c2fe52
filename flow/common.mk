# Flow settings shared by the partition and the top

export PLATFORM = ihp-sg13g2
export SAROD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Every OpenROAD run takes four threads, so two runs fit the machine's budget of eight
export NUM_CORES = 4

# Design files come from the design's own list
READ_FILE_LIST = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 9800

# Corners, with the SRAMs' views in each
# The flow times slow and fast, while the typical views serve the partition's abstract
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) $(BLOCK_FAST_VIEWS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS) $(BLOCK_TYP_VIEWS)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)

# Floorplan
export MAKE_TRACKS = $(SAROD_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(SAROD_ROOT)/flow/fastroute.tcl
export TAPCELL_TCL = $(SAROD_ROOT)/flow/cut_rows.tcl
export MACRO_PLACE_HALO = 20 20

# Placement, connecting the supply pins of each stage's new cells, and setup repair once legal
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(SAROD_ROOT)/flow/global_connect.tcl
export POST_RESIZE_TCL = $(SAROD_ROOT)/flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(SAROD_ROOT)/flow/repair_setup.tcl

# Clock tree, within the kit's fanout limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair after the tree from the constraints read again, so that port budgets follow the tree.
# The flow unsets SDC_FILE by then, so the hook takes the path under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SAROD_ROOT)/flow/repair_clock_tree.tcl
export TIMING_SDC = $(SDC_FILE)

# Timing repair at both corners
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 100

# Fill cells without decap, which breaks Metal1 spacing when placed after routing.
# The wide ones come first for their Activ (29% of the outline against 22% for sg13g2_fill_2).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
