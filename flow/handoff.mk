# Hand-off views for the chip's integrator

HANDOFF = build/handoff

# Name the runs of both final databases for the manifest, as the runs table does (make top_run=T25n channel_run=P8)
top_run ?= not recorded
channel_run ?= not recorded

handoff_views = $(addprefix $(HANDOFF)/,$(notdir $(top_views) $(channel_views)))
handoff_files = $(addprefix $(HANDOFF)/,sarod_top.gds sarod_top.v sarod_top.pg.v sarod_top.spef sarod_top.func.sdc \
  sarod_top.shift.sdc sarod_channel.v sarod_channel.pg.v sarod_channel.spef) $(handoff_views)

.PHONY: handoff
handoff: $(handoff_files)
	$(file >$(HANDOFF)/manifest.txt,$(handoff_manifest))
	@echo "handoff: manifest in $(HANDOFF)/manifest.txt"
	HANDOFF=$(HANDOFF) openroad -no_init -no_splash -threads 4 -exit flow/check_views.tcl

$(HANDOFF):
	mkdir -p $@

# Copy the top's filled GDS, with the partitions and SRAMs merged
$(HANDOFF)/sarod_top.gds: $(top_results)/6_filled.gds | $(HANDOFF)
	cp $< $@

# Copy each level's parasitics from its final report
$(HANDOFF)/sarod_top.spef: $(top_results)/6_final.odb | $(HANDOFF)
	cp $(top_results)/6_final.spef $@

$(HANDOFF)/sarod_channel.spef: $(channel_results)/6_final.gds | $(HANDOFF)
	cp $(channel_results)/6_final.spef $@

# Copy the top's constraints of both modes
$(HANDOFF)/sarod_top.%.sdc: constraints/sarod_top.%.sdc | $(HANDOFF)
	cp $< $@

# Copy the abstracts and Liberty views, which the views rules write one corner per session
$(handoff_views): $(HANDOFF)/%: $(top_views) $(channel_views) | $(HANDOFF)
	cp $(filter %/$*,$(top_views) $(channel_views)) $@

# Write each level's netlists, without and with supply pins, in a session on its final database
$(HANDOFF)/sarod_top.v $(HANDOFF)/sarod_top.pg.v &: $(top_results)/6_final.odb $(call content,flow/write_netlists.tcl) | $(HANDOFF)
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/write_netlists.tcl RUN_LOG_NAME_STEM=handoff_netlists \
	  NETLIST_DATABASE=$(abspath $(top_results)/6_final.odb) NETLIST_STEM=$(abspath $(HANDOFF)/sarod_top)

$(HANDOFF)/sarod_channel.v $(HANDOFF)/sarod_channel.pg.v &: $(channel_results)/6_final.gds $(call content,flow/write_netlists.tcl) | $(HANDOFF)
	$(call ORFS,sarod_channel) run RUN_SCRIPT=$(CURDIR)/flow/write_netlists.tcl RUN_LOG_NAME_STEM=handoff_netlists \
	  NETLIST_DATABASE=$(abspath $(channel_results)/6_final.odb) NETLIST_STEM=$(abspath $(HANDOFF)/sarod_channel)

# Write the manifest, with the run and database of each file and the estimates that the views rest on
database_of = $(abspath $(1)/6_final.odb), written $(shell date -r $(1)/6_final.odb '+%Y-%m-%d %H:%M')
define handoff_manifest
Sarod-HDR hand-off views

sarod_top: run $(top_run), database $(call database_of,$(top_results))
sarod_channel: run $(channel_run), database $(call database_of,$(channel_results))

File                    Level          Made from                                       Notes
sarod_top.gds           sarod_top      6_filled.gds, partitions and SRAMs merged
sarod_top.v             sarod_top      6_final.odb, write_verilog                      a
sarod_top.pg.v          sarod_top      6_final.odb, write_verilog -include_pwr_gnd     a
sarod_top.spef          sarod_top      6_final.spef                                    estimate b
sarod_top.func.sdc      sarod_top      constraints/sarod_top.func.sdc                  c
sarod_top.shift.sdc     sarod_top      constraints/sarod_top.shift.sdc                 c
sarod_top.lef           sarod_top      6_final.odb, write_abstract_lef                 abstract d
sarod_top_slow.lib      sarod_top      6_final.odb and .spef, write_timing_model       estimate b e
sarod_top_typ.lib       sarod_top      6_final.odb and .spef, write_timing_model       estimate b e
sarod_top_fast.lib      sarod_top      6_final.odb and .spef, write_timing_model       estimate b e f
sarod_channel.v         sarod_channel  6_final.odb, write_verilog                      a
sarod_channel.pg.v      sarod_channel  6_final.odb, write_verilog -include_pwr_gnd     a
sarod_channel.spef      sarod_channel  6_final.spef                                    estimate b
sarod_channel.lef       sarod_channel  6_final.odb, write_abstract_lef                 abstract g
sarod_channel_slow.lib  sarod_channel  6_final.odb and .spef, write_timing_model       estimate b
sarod_channel_typ.lib   sarod_channel  6_final.odb and .spef, write_timing_model       estimate b
sarod_channel_fast.lib  sarod_channel  6_final.odb and .spef, write_timing_model       estimate b f

a  Fill and decap cells, which have no signal pins, are left out.
b  Extracted with the kit's single OpenRCX model, which has no slow or fast variant, and used at every corner.
c  Sources the sign-off command's sdc.tcl, and counts port budgets from a register near the mean clock arrival.
d  Every layer that holds a shape is blocked over the whole outline.
e  Times each partition by its own abstract timing model (sarod_channel_<corner>.lib), not by its netlist.
f  Standard cells at 1.32 V and -40 C, SRAMs at 1.32 V and -55 C, the kit's nearest SRAM view.
g  TopMetal1 is open between the supply straps, for the top's own routing over the partition.
endef

# Timing views against flat timing at the top's ports, every corner and mode
VIEW_COMPARE ?= build/view-compare
VIEW_COMPARE_TOP_OUT ?= $(CHECKS_TOP_OUT)
VIEW_COMPARE_CHANNEL_OUT ?= $(CHECKS_CHANNEL_OUT)
view_compare_sessions = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)/$(corner)))
view_compare_models = $(foreach session,$(view_compare_sessions),$(VIEW_COMPARE)/$(session)/flat.lib $(VIEW_COMPARE)/$(session)/hierarchical.lib)
view_compare_signoff = $(foreach out,$(VIEW_COMPARE_TOP_OUT) $(VIEW_COMPARE_CHANNEL_OUT),$(out)/layout/final.v \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(out)/parasitics/$(corner).spef))

# Write one model a session, MODE/CORNER/MODEL.lib, with its log beside it. Each session's model is deleted first, so
# that a failed session leaves none behind for the comparison to read.
define view_compare_session
@mkdir -p $(@D)
@rm -f $@
@echo "view-compare: $(subst /, ,$*) $(notdir $(basename $@)) model, log in $(basename $@).log"
@COMPARE_VIEWS_MODEL=$(notdir $(basename $@)) COMPARE_VIEWS_MODE=$(word 1,$(subst /, ,$*)) \
  COMPARE_VIEWS_CORNER=$(word 2,$(subst /, ,$*)) COMPARE_VIEWS_LIB=$@ \
  COMPARE_VIEWS_SDC=constraints/sarod_top.$(word 1,$(subst /, ,$*)).sdc HANDOFF=$(HANDOFF) \
  COMPARE_VIEWS_TOP_OUT=$(VIEW_COMPARE_TOP_OUT) COMPARE_VIEWS_CHANNEL_OUT=$(VIEW_COMPARE_CHANNEL_OUT) \
  timeout 600 sta -no_splash -threads 1 -exit flow/compare_views.tcl > $(basename $@).log 2>&1 \
  || { echo "view-compare: $(subst /, ,$*) $(notdir $(basename $@)) model failed: $$(tail -n 1 $(basename $@).log)"; exit 1; }
endef

# Follow the hand-off through its manifest, which every hand-off rewrites. Naming the hand-off files themselves would
# let this target remake the hand-off from the flow's databases.
$(filter %/flat.lib,$(view_compare_models)): $(VIEW_COMPARE)/%/flat.lib: $(view_compare_signoff) constraints/sarod_top.func.sdc constraints/sarod_top.shift.sdc \
  flow/compare_views.tcl
	$(view_compare_session)

$(filter %/hierarchical.lib,$(view_compare_models)): $(VIEW_COMPARE)/%/hierarchical.lib: $(HANDOFF)/manifest.txt constraints/sarod_top.func.sdc constraints/sarod_top.shift.sdc \
  flow/compare_views.tcl
	$(view_compare_session)

# Run four sessions side by side, then compare what they wrote, so that every missing model is named
.PHONY: view-compare view-compare-models
view-compare-models: $(view_compare_models)

view-compare: flow/compare_views.py
	@mkdir -p $(VIEW_COMPARE)
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j4 -k view-compare-models || status=1; \
	python3 flow/compare_views.py $(VIEW_COMPARE) $(HANDOFF) --summary $(VIEW_COMPARE)/summary.txt \
	  --arcs $(VIEW_COMPARE)/arcs.txt $$([ $$status = 0 ] || echo --sessions-failed) || status=1; \
	exit $$status

# Outline, block placements and pin table of the top for the integration notes
.PHONY: pin-table
pin-table: $(top_results)/6_final.odb flow/pin_table.py
	mkdir -p build/pin-table
	set -o pipefail; openroad -no_splash -threads 1 -python -exit flow/pin_table.py $< | tee build/pin-table/pins.txt
