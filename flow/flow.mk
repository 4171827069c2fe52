# Flow stages of the partition and the top

.PHONY: synth floorplan place views ci-place check-floorplan check-floorplan-top early-channel early-top
.PHONY: channel-synth channel-floorplan channel-place top-synth top-floorplan top-place
.PHONY: cts route final channel-cts channel-route channel-final channel-power-sources

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk
results = build/$(1)/results/ihp-sg13g2/$(1)/base
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

synth: channel-synth top-synth
floorplan: channel-floorplan top-floorplan
place: channel-place top-place

# Stages of one level: synthesis, outline, floorplan, macros and pins, grid, placement.
# Each stage saves its database, so a change reruns the flow from the first stage that reads it. Committed inputs
# count by their content stamps, so that a fresh checkout beside a kept build/ redoes nothing.
define LEVEL
$(call results,$(1))/1_synth.odb: $(call content,$(2) constraints/$(1).func.sdc flow/common.mk flow/$(1)/config.mk) $(3)
	$$(call ORFS,$(1)) clean_synth synth

build/$(1)/outline.mk: $(call results,$(1))/1_synth.odb $(call content,flow/$(1)/outline.py) $(3)
	$$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/outline.py RUN_LOG_NAME_STEM=2_0_outline

$(call results,$(1))/2_1_floorplan.odb: build/$(1)/outline.mk $(call content,flow/make_tracks.tcl flow/fastroute.tcl)
	$$(call ORFS,$(1)) do-2_1_floorplan

$(call results,$(1))/2_2_floorplan_macro.odb: $(call results,$(1))/2_1_floorplan.odb $(call content,flow/$(1)/floorplan.py flow/scan_replace.py)
	$$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/floorplan.py RUN_LOG_NAME_STEM=2_2_floorplan_macro
	$$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scan_replace.py RUN_LOG_NAME_STEM=2_2_scan_replace

$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/2_2_floorplan_macro.odb $(call content,flow/cut_rows.tcl flow/$(1)/pdn.tcl)
	$$(call ORFS,$(1)) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb $(call content,flow/repair_setup.tcl $(4))
	$$(call ORFS,$(1)) do-place
endef

# Partition
channel_results = $(call results,sarod_channel)
channel_place_hooks = flow/sarod_channel/global_place.tcl flow/sarod_channel/read_registers.tcl flow/spare_cells.tcl flow/scan_stitch.tcl
$(eval $(call LEVEL,sarod_channel,$(call design_files,designs/sarod_channel.json),,$(channel_place_hooks)))
channel-synth: $(channel_results)/1_synth.odb
channel-floorplan: $(channel_results)/2_floorplan.odb
channel-place: $(channel_results)/3_place.odb
	cp $< build/sarod_channel/placed.odb

# Partition clock tree with timing repair, gated on the read registers, the SRAM clocks and the insertion delay
$(channel_results)/4_cts.odb: $(channel_results)/3_place.odb $(call content,flow/repair_clock_tree.tcl flow/sarod_channel/read_clock_skew.tcl)
	$(call ORFS,sarod_channel) do-cts
channel-cts: $(channel_results)/4_cts.odb
	$(call ORFS,sarod_channel) run RUN_SCRIPT=$(CURDIR)/flow/sarod_channel/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
	  CHECK_DATABASE=$(CURDIR)/$<

# Partition routing: global route with antenna repair, then decap, detailed route and fill cells
$(channel_results)/5_1_grt.odb: $(channel_results)/4_cts.odb $(call content,flow/fastroute.tcl)
	$(call ORFS,sarod_channel) do-5_1_grt
$(channel_results)/5_3_fillcell.odb: $(channel_results)/5_1_grt.odb $(call content,flow/insert_decap.tcl)
	$(call ORFS,sarod_channel) do-5_2_route do-5_3_fillcell do-5_route.sdc

# The extractor follows a wire only along its encoding, and the detailed router can leave a net's wiring joined
# where the encoding breaks off, so that the extraction misses the loads beyond. Extract the routed stage $(3),
# list the nets whose loads it does not all reach, and write their wires again as one tree each, with the same
# shapes, into $(4). $(1) runs the level's flow and $(2) is its results folder.
join_wire_files = flow/extract.tcl flow/partial_nets.tcl flow/split_wires.py
define JOIN_WIRES
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=$(3)_extract EXTRACT_STAGE=$(3) EXTRACT_SDC=5_route.sdc
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/partial_nets.tcl RUN_LOG_NAME_STEM=$(3)_partial PARTIAL_STAGE=$(3)
	openroad -no_splash -threads 1 -python -exit flow/split_wires.py $(2)/$(3).odb $(4) $(2)/$(3).partial
endef

# Scripted ECO on the routed database, from its own extraction: hold repair and read register skew, routed again
$(channel_results)/5_3_fillcell.spef: $(channel_results)/5_3_fillcell.odb $(call content,flow/extract.tcl)
	$(call ORFS,sarod_channel) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_3_extract EXTRACT_STAGE=5_3_fillcell EXTRACT_SDC=5_route.sdc
$(channel_results)/5_route.odb: $(channel_results)/5_3_fillcell.spef $(call content,flow/sarod_channel/eco.tcl flow/sarod_channel/read_clock_skew.tcl $(join_wire_files))
	$(call ORFS,sarod_channel) run RUN_SCRIPT=$(CURDIR)/flow/sarod_channel/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call JOIN_WIRES,$(call ORFS,sarod_channel),$(channel_results),5_4_eco,$@)
channel-route: $(channel_results)/5_route.odb

# Partition metal fill, final report with extraction, and the GDS with the platform's layer map
$(channel_results)/6_final.gds: $(channel_results)/5_route.odb $(call content,flow/sarod_channel/fill_rules.tcl flow/sarod_channel/fill_lanes.tcl)
	$(call ORFS,sarod_channel) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call ORFS,sarod_channel) do-gds

# Density fill in the GDS alone: Activ and GatPoly where no cell stands, and more metal than the flow's fill gives,
# inside the abstract's obstructions. The flow's TopMetal2 fill is replaced, since its shapes leave the strips
# between the top's lanes too sparse.
include flow/sarod_channel/lanes.mk
DENSITY_FILL = klayout -b -r flow/density_fill.py -rd threads=$(NUM_FILL_THREADS)
NUM_FILL_THREADS = 4
$(channel_results)/6_filled.gds: $(channel_results)/6_final.gds $(channel_results)/sarod_channel.lef $(call content,flow/density_fill.py flow/sarod_channel/lanes.mk)
	$(DENSITY_FILL) -rd input=$< -rd output=$@ -rd level=partition -rd abstract=$(channel_results)/sarod_channel.lef -rd lane_pitch=$(TOP_LANE_PITCH) \
	  -rd lane_offset=$(TOP_LANE_OFFSET) -rd lane_width=$(TOP_LANE_WIDTH) -rd lane_clearance=$(TOP_LANE_CLEARANCE) \
	  -rd row_channel=$(TOP_ROW_CHANNEL) -rd refill=TopMetal2
channel-final: $(channel_results)/6_filled.gds

# Supply feed points of the sign-off configuration, where the top's TopMetal2 lanes cross the partition's straps
channel-power-sources: $(channel_results)/6_final.gds $(call content,flow/sarod_channel/power_sources.py)
	$(call ORFS,sarod_channel) run RUN_SCRIPT=$(CURDIR)/flow/sarod_channel/power_sources.py RUN_LOG_NAME_STEM=power_sources

cts: channel-cts
route: channel-route
final: channel-final

# Partition views for the top from the routed database, each corner and mode in a session of its own so that each
# keeps its own clock-to-output. The top reads the functional views; the shift views and the delays serve integration.
channel_views = $(addprefix $(channel_results)/sarod_channel,.lef _slow.lib _typ.lib _fast.lib)
channel_extra_views = $(addprefix $(channel_results)/sarod_channel,_shift_slow.lib _shift_typ.lib _shift_fast.lib _slow.sdf _fast.sdf)
view_scripts = flow/views.tcl flow/view_inputs.tcl flow/liberty_views.py flow/lef_antenna.py
channel_view_inputs = $(view_scripts) flow/sarod_channel/abstract.py constraints/sarod_channel.func.sdc \
  constraints/sarod_channel.shift.sdc constraints/sarod_channel.transitions.tcl
$(channel_views) $(channel_extra_views) &: $(channel_results)/6_final.gds $(call content,$(channel_view_inputs))
	for corner in slow typ fast; do \
	  $(call ORFS,sarod_channel) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_MODE=func VIEW_SDF=0 VIEW_LEF=0 || exit 1; \
	  $(call ORFS,sarod_channel) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_shift_$$corner \
	    CORNERS=$$corner VIEW_MODE=shift VIEW_SDF=$$([ $$corner = typ ] && echo 0 || echo 1) \
	    VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) || exit 1; \
	done
	python3 flow/sarod_channel/abstract.py $(channel_results)/sarod_channel.lef
	python3 flow/liberty_views.py $(filter %.lib,$(channel_views) $(channel_extra_views))
	openroad -no_splash -threads 1 -python -exit flow/lef_antenna.py $(channel_results)/6_final.odb $(channel_results)/sarod_channel.lef
views: $(channel_views) $(channel_extra_views)

# Top, placed from the partition's views
top_results = $(call results,sarod_top)
$(eval $(call LEVEL,sarod_top,$(call design_files,design.json) flow/sarod_top/synth_canonicalize.tcl,$(channel_views),flow/sarod_top/global_place.tcl flow/sarod_top/pre_resize.tcl flow/sarod_top/post_resize.tcl flow/sarod_top/partition_inputs.tcl flow/sarod_top/layer_rc.tcl))
top-synth: $(top_results)/1_synth.odb
top-floorplan: $(top_results)/2_floorplan.odb
top-place: $(top_results)/3_place.odb
	cp $< build/sarod_top/placed.odb

# Netlist of the top for the early check, which needs no partition views
build/sarod_top/synth.v: $(call design_files,design.json) constraints/sarod_top.func.sdc flow/common.mk flow/sarod_top/config.mk \
  flow/sarod_top/synth_canonicalize.tcl
	$(call ORFS,sarod_top) $(CURDIR)/$(top_results)/1_2_yosys.v
	cp $(top_results)/1_2_yosys.v $@

# Continuous integration: the partition through legal placement, gated on its constraints, macros and supplies.
# Global placement alone leaves cells in the SRAMs' halos until legalization, so the gate waits for it.
ci-place: channel-place
	$(call ORFS,sarod_channel) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place \
	  CHECK_DATABASE=$(CURDIR)/build/sarod_channel/placed.odb

# Floorplan and scan targets of each level's latest placed database
check-floorplan:
	openroad -no_splash -threads 1 -python -exit flow/check_floorplan.py build/sarod_channel/placed.odb
check-floorplan-top:
	openroad -no_splash -threads 1 -python -exit flow/check_floorplan.py build/sarod_top/placed.odb

# Early sign-off of the constraints
early-channel:
	signoff run signoff/sarod_channel.toml --early build/sarod_channel/placed.odb
early-top: build/sarod_top/synth.v
	signoff run signoff/sarod_top.toml --early build/sarod_top/synth.v

# Layout pictures for runs/images, both levels routed, the top with its TopMetal2 lanes hidden too
.PHONY: images
images: $(channel_results)/6_final.gds $(call results,sarod_top)/6_final.gds
	IMAGE_DATABASE=$(channel_results)/6_final.odb IMAGE_FILE=runs/images/sarod_channel_routed.png IMAGE_RESOLUTION=4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl
	IMAGE_DATABASE=$(call results,sarod_top)/6_final.odb IMAGE_FILE=runs/images/sarod_top_routed.png IMAGE_RESOLUTION=8 \
	  IMAGE_HIDDEN_LAYERS="TopMetal1 TopMetal2" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl
