# Hand-off views for the chip's integrator

HANDOFF = build/handoff

# Name the runs of both final databases for the manifest, as the runs table does (make top_run=T25n channel_run=P8)
top_run ?= not recorded
channel_run ?= not recorded

# Top views for the chip's integrator. The abstract comes from the final database, and the timing views and delays
# from flat timing of both netlists with each corner's scaled extraction, so that their clock tree paths reach the
# partitions' registers. Each corner and mode takes a session of its own, three side by side.
top_views = $(addprefix $(top_results)/sarod_top,.lef _slow.lib _typ.lib _fast.lib _shift_slow.lib _shift_typ.lib \
  _shift_fast.lib _slow.sdf _fast.sdf)
top_view_inputs = flow/block_views.tcl flow/abstract_lef.tcl flow/view_inputs.tcl flow/liberty_views.py flow/lef_antenna.py \
  constraints/sarod_top.func.sdc constraints/sarod_top.shift.sdc
TOP_VIEWS_WORK = build/sarod_top/views
$(top_views) &: $(top_results)/6_final.odb $(channel_views) $(HANDOFF)/sarod_top.v $(HANDOFF)/sarod_channel.v \
  $(call content,$(top_view_inputs))
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/abstract_lef.tcl RUN_LOG_NAME_STEM=views_lef
	openroad -no_splash -threads 1 -python -exit flow/lef_antenna.py $(top_results)/6_final.odb $(top_results)/sarod_top.lef \
	  --partition $(channel_results)/sarod_channel.lef
	mkdir -p $(TOP_VIEWS_WORK)
	for mode in func shift; do \
	  pids=; \
	  for corner in slow typ fast; do \
	    stem=$(top_results)/sarod_top_$$([ $$mode = func ] || echo shift_)$$corner; \
	    echo "views: $$mode view of the $$corner corner, log in $(TOP_VIEWS_WORK)/$$mode.$$corner.log"; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIB=$$stem.lib \
	      VIEW_SDF=$$([ $$mode = shift ] && [ $$corner != typ ] && echo $(top_results)/sarod_top_$$corner.sdf) \
	      TOP_NETLIST=$(HANDOFF)/sarod_top.v CHANNEL_NETLIST=$(HANDOFF)/sarod_channel.v \
	      TOP_SPEF=$(top_results)/6_final.spef CHANNEL_SPEF=$(channel_results)/6_final.spef WORK=$(TOP_VIEWS_WORK) \
	      sta -no_splash -threads 1 -exit flow/block_views.tcl > $(TOP_VIEWS_WORK)/$$mode.$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "views: a $$mode session failed, see $(TOP_VIEWS_WORK)"; exit 1; }; done; \
	done
	python3 flow/liberty_views.py $(filter %.lib,$(top_views))

handoff_views = $(addprefix $(HANDOFF)/,$(notdir $(top_views) $(channel_views) $(channel_extra_views)))
handoff_files = $(addprefix $(HANDOFF)/,sarod_top.gds sarod_top.v sarod_top.pg.v sarod_top.spef sarod_top.func.sdc \
  sarod_top.shift.sdc sarod_channel.v sarod_channel.pg.v sarod_channel.spef) $(handoff_views)

.PHONY: handoff
handoff: $(handoff_files)
	$(file >$(HANDOFF)/manifest.txt,$(handoff_manifest))
	@echo "handoff: manifest in $(HANDOFF)/manifest.txt"
	HANDOFF=$(HANDOFF) openroad -no_init -no_splash -threads 4 -exit flow/check_views.tcl
	openroad -no_splash -threads 1 -python -exit flow/check_netlists.py $(channel_results)/6_final.odb $(HANDOFF)/sarod_channel.pg.v
	openroad -no_splash -threads 1 -python -exit flow/check_netlists.py $(top_results)/6_final.odb $(HANDOFF)/sarod_top.pg.v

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
$(handoff_views): $(HANDOFF)/%: $(top_views) $(channel_views) $(channel_extra_views) | $(HANDOFF)
	cp $(filter %/$*,$(top_views) $(channel_views) $(channel_extra_views)) $@

.PHONY: top-views
top-views: $(top_views)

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

File                         Level          Made from                                             Notes
sarod_top.gds                sarod_top      6_filled.gds, partitions and SRAMs merged
sarod_top.v                  sarod_top      6_final.odb, write_verilog                            a
sarod_top.pg.v               sarod_top      6_final.odb, write_verilog -include_pwr_gnd           h
sarod_top.spef               sarod_top      6_final.spef, nominal capacitance                     b
sarod_top.func.sdc           sarod_top      constraints/sarod_top.func.sdc                        c
sarod_top.shift.sdc          sarod_top      constraints/sarod_top.shift.sdc                       c
sarod_top.lef                sarod_top      6_final.odb, write_abstract_lef                       abstract d i
sarod_top_slow.lib           sarod_top      both netlists and .spef, write_timing_model, func     b e j
sarod_top_typ.lib            sarod_top      both netlists and .spef, write_timing_model, func     b e j
sarod_top_fast.lib           sarod_top      both netlists and .spef, write_timing_model, func     b e f j
sarod_top_shift_slow.lib     sarod_top      both netlists and .spef, write_timing_model, shift    b e j k
sarod_top_shift_typ.lib      sarod_top      both netlists and .spef, write_timing_model, shift    b e j k
sarod_top_shift_fast.lib     sarod_top      both netlists and .spef, write_timing_model, shift    b e f j k
sarod_top_slow.sdf           sarod_top      both netlists and .spef, write_sdf                    b e
sarod_top_fast.sdf           sarod_top      both netlists and .spef, write_sdf                    b e f
sarod_channel.v              sarod_channel  6_final.odb, write_verilog                            a
sarod_channel.pg.v           sarod_channel  6_final.odb, write_verilog -include_pwr_gnd           h
sarod_channel.spef           sarod_channel  6_final.spef, nominal capacitance                     b
sarod_channel.lef            sarod_channel  6_final.odb, write_abstract_lef                       abstract g i
sarod_channel_slow.lib       sarod_channel  6_final.odb and .spef, write_timing_model, func       b j l
sarod_channel_typ.lib        sarod_channel  6_final.odb and .spef, write_timing_model, func       b j l
sarod_channel_fast.lib       sarod_channel  6_final.odb and .spef, write_timing_model, func       b f j l
sarod_channel_shift_slow.lib sarod_channel  6_final.odb and .spef, write_timing_model, shift      b j k l
sarod_channel_shift_typ.lib  sarod_channel  6_final.odb and .spef, write_timing_model, shift      b j k l
sarod_channel_shift_fast.lib sarod_channel  6_final.odb and .spef, write_timing_model, shift      b f j k l
sarod_channel_slow.sdf       sarod_channel  6_final.odb and .spef, write_sdf                      b
sarod_channel_fast.sdf       sarod_channel  6_final.odb and .spef, write_sdf                      b f

a  Fill and decap cells, which have no signal pins, are left out.
b  The kit's single OpenRCX model at nominal capacitance. Each corner's views and delays read it with its capacitance
   scaled as sign-off scales it, by 1.12 at slow, 1.0 at typical and 0.88 at fast.
c  Sources the sign-off command's sdc.tcl, and counts port budgets from a register near the mean clock arrival.
d  Every layer that holds a shape is blocked over the whole outline.
e  Flat timing of the top's netlist with the partition's netlist and parasitics in each of its four instances, so
   that the clock tree paths reach the partitions' registers.
f  Standard cells at 1.32 V and -40 C, SRAMs at 1.32 V and -55 C, the kit's nearest SRAM view.
g  TopMetal1 is open between the supply straps, for the top's own routing over the partition.
h  Every cell that holds devices is kept, decaps among them. Fill cells, which hold none in the kit's cell netlist, are left out.
i  ANTENNAGATEAREA and ANTENNADIFFAREA on every signal pin, summed over the pin's net inside the level.
j  VDD and VSS are supply pin groups, and every signal pin names them as its related power and ground pins.
k  Written with scan_en and test_mode free of case analysis and timed from clk, so that they carry arcs for shift
   and capture. The func views hold test_mode, and at the top scan_en too, at 0.
l  Written with the input transitions that the top holds at the partition's pins, whose latest edge each input
   carries as max_transition.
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
