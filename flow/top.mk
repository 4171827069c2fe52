# Later stages of the top: clock tree, routing, finish and the merged GDS

.PHONY: top-cts top-grt top-route top-final top-gds top-images

TOP_BACKEND = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sarod_top/backend.mk
top_backend_files = flow/sarod_top/backend.mk flow/sarod_top/config.mk flow/common.mk
partition_gds = $(channel_results)/6_filled.gds

# Scan chains, the clock trunk and the trees, then repair against the built tree
top_tree_files = flow/sarod_top/pre_cts.tcl flow/sarod_top/scan_stitch.tcl flow/sarod_top/clock_trunk.tcl flow/sarod_top/post_cts.tcl
$(top_results)/4_1_cts.odb: $(top_results)/3_place.odb $(call content,$(top_backend_files) $(top_tree_files))
	$(TOP_BACKEND) do-4_1_cts

# Repair on the parasitics of a global route, with the trunk held, saved as the tree stage's database
top_route_files = flow/fastroute.tcl flow/sarod_top/route_layers.tcl flow/sarod_top/pre_route.tcl flow/sarod_top/macro_diodes.tcl \
  flow/sarod_top/post_route.tcl
$(top_results)/4_cts.odb: $(top_results)/4_1_cts.odb $(call content,flow/sarod_top/repair_routed.tcl flow/sarod_top/legalize_repair.tcl flow/sarod_top/partition_inputs.tcl $(top_route_files))
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/sarod_top/repair_routed.tcl RUN_LOG_NAME_STEM=4_2_repair
top-cts: $(top_results)/4_cts.odb

# Global route of the repaired netlist in a session of its own, with the partitions' pins protected
$(top_results)/5_1_grt.odb: $(top_results)/4_cts.odb
	$(TOP_BACKEND) do-5_1_grt
top-grt: $(top_results)/5_1_grt.odb

# Detailed route and fill cells. Antenna repair is left to the ECO rounds, which route every net again and free a
# trunk net that breaks the ratio for its diode. Here it stopped on one ([ERROR ODB-0373] Attempt to connect iterm to
# dont_touch net clock_trunk_5_out, T57).
$(top_results)/5_3_fillcell.odb: $(top_results)/5_1_grt.odb
	$(TOP_BACKEND) do-5_2_route do-5_3_fillcell do-5_route.sdc SKIP_ANTENNA_REPAIR_POST_DRT=1

# Scripted ECO on the routed database, in three rounds, each from its own extraction with sign-off's capacitance
# spread: far clock sinks moved to near leaves, port registers moved to a clock near the mean, slew, capacitance,
# setup and hold repair with the trunk held, the spare groups, and the whole top routed again. Each later round
# repairs what the wires of the round before show. After two, one SRAM data pin was still 0.9 ps over its slew
# limit (T39). The third round only sizes drivers and
# buffers at pins, so that the nets that it makes are short. Its full route left two pins over the slew limit that
# no round read (T50), so a last stage repairs the same way from the third round's extraction and routes only the
# nets that it changes.
top_eco_files = flow/extract.tcl flow/sarod_top/eco.tcl flow/sarod_top/port_clocks.tcl flow/sarod_top/partition_inputs.tcl flow/sarod_top/legalize_repair.tcl flow/sarod_top/layer_rc.tcl \
  flow/sarod_top/route_layers.tcl flow/sarod_top/spare_cells.tcl flow/sarod_top/macro_diodes.tcl flow/top.mk $(join_wire_files)
TOP_ECO_SETTINGS = TOP_LEAF_FANOUT=8 TOP_CLOCK_SINK_REACH=400 TOP_PORT_SKEW_TARGET=0.3 TOP_SPARE_REACH=140 ECO_HOLD_FLAT_MARGIN=0.2 ECO_ROUTE_ALL=1
$(top_results)/5_route.odb: $(top_results)/5_3_fillcell.odb $(call content,$(top_eco_files))
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_3_extract EXTRACT_STAGE=5_3_fillcell EXTRACT_SDC=5_route.sdc
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/sarod_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=5_3_fillcell ECO_OUTPUT=5_4_eco $(TOP_ECO_SETTINGS) ECO_REPAIR_DESIGN=1
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract EXTRACT_STAGE=5_4_eco EXTRACT_SDC=5_route.sdc
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/sarod_top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco $(TOP_ECO_SETTINGS) ECO_REPAIR_DESIGN=1
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract EXTRACT_STAGE=5_5_eco EXTRACT_SDC=5_route.sdc
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/sarod_top/eco.tcl RUN_LOG_NAME_STEM=5_6_eco ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco $(TOP_ECO_SETTINGS) ECO_REPAIR_DESIGN=0
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_6_extract EXTRACT_STAGE=5_6_eco EXTRACT_SDC=5_route.sdc
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/sarod_top/eco.tcl RUN_LOG_NAME_STEM=5_7_eco ECO_INPUT=5_6_eco ECO_OUTPUT=5_7_eco $(TOP_ECO_SETTINGS) ECO_REPAIR_DESIGN=0 ECO_ROUTE_ALL=0
	$(call JOIN_WIRES,$(TOP_BACKEND),$(top_results),5_7_eco,$@)
top-route: $(top_results)/5_route.odb

# Metal fill and the final report with extraction
$(top_results)/6_final.odb: $(top_results)/5_route.odb
	$(TOP_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
top-final: $(top_results)/6_final.odb

# GDS with the four partitions and the SRAMs merged in
$(top_results)/6_final.gds: $(top_results)/6_final.odb $(partition_gds)
	$(TOP_BACKEND) do-gds
top-gds: $(top_results)/6_final.gds

cts: top-cts
route: top-route
final: top-fill

# Layout picture of the top after global routing
runs/images/sarod_top_global_route.png: $(top_results)/5_1_grt.odb
	IMAGE_DATABASE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=8 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl
top-images: runs/images/sarod_top_global_route.png

# Density fill of the top in the GDS alone, outside the partitions, which carry their own
$(top_results)/6_filled.gds: $(top_results)/6_final.gds $(call content,flow/density_fill.py)
	$(DENSITY_FILL) -rd input=$< -rd output=$@ -rd level=top -rd partitions=sarod_channel
top-fill: $(top_results)/6_filled.gds
.PHONY: top-fill
