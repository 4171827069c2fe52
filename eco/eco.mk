# Release 1.2: the copy-done interrupt, as a metal-only ECO on release 1.1's routed top

ECO = build/eco
ECO_SOURCES = $(ECO)/src
eco_patches = eco/rtl.patch eco/model.patch eco/tb.patch
eco_patched_trees = rtl model tb
eco_copied_trees = tests

.PHONY: eco-sources eco-model-test

# Content stamps of the copied trees in a folder of their own, since CI makes the copy beside the partition's flow,
# whose stamps of the same files would otherwise be written by both at once
ECO_STAMPS = $(ECO)/stamps
eco_content = $(addprefix $(ECO_STAMPS)/,$(addsuffix .sha256,$(1)))
$(ECO_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if [ ! -f $@ ]; then mv $@.new $@; touch -r $* $@; elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Apply the patches to a copy of the RTL, the reference model and the bench. An empty patch changes nothing.
$(ECO_SOURCES)/applied: $(call eco_content,$(eco_patches) $(shell git ls-files $(eco_patched_trees) $(eco_copied_trees)))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(eco_patched_trees) $(eco_copied_trees) $(ECO_SOURCES)/
	for patch in $(eco_patches); do \
	  if [ -s $$patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; fi; \
	done
	touch $@
eco-sources: $(ECO_SOURCES)/applied

# Test the patched reference model
eco-model-test: eco-sources
	python3 -m unittest discover -s $(ECO_SOURCES)/model -v

include eco/masks.mk

# Layout of the ECO, from release 1.1's final top database. The patch connects placed spare cells, every other net
# keeps its wiring as special wiring while the changed nets are routed on Metal1 to Metal4 alone, and their wiring
# is spliced into the patched database, so that only connections and the lower metal change.
ECO_BACKEND = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sarod_top/backend.mk FLOW_VARIANT=eco
eco_results = build/sarod_top/results/ihp-sg13g2/sarod_top/eco
ECO_FROZEN_LAYERS = Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO_SETTINGS = ECO_BASE=$(CURDIR)/$(top_results)/6_final.odb ECO_PATCH=$(CURDIR)/eco/irq_patch.tcl ECO_MAX_FANOUT=8 \
  ECO_BOTTOM_LAYER=Metal1 ECO_TOP_LAYER=Metal4
eco_layout_files = eco/irq_patch.tcl eco/apply_patch.tcl eco/hold_nets.py eco/route_changed.tcl eco/splice_wires.py

.PHONY: eco-patch eco-route eco-final eco-fill
$(eco_results)/5_1_patch.odb: $(top_results)/6_final.odb $(top_results)/6_filled.gds $(call content,eco/irq_patch.tcl eco/apply_patch.tcl eco/base_layers.txt)
	$(MAKE) --no-print-directory eco-base-check
	mkdir -p $(eco_results)
	$(ECO_BACKEND) run RUN_SCRIPT=$(CURDIR)/eco/apply_patch.tcl RUN_LOG_NAME_STEM=5_1_patch $(ECO_SETTINGS)
eco-patch: $(eco_results)/5_1_patch.odb

# Hold every other net, route the changed ones in a scratch design read from DEF, and splice their wiring back.
# Nineteen nets that the patch taps (clock branches, copy_busy, write data, decodes) run on Metal5 too. Their old
# wiring is held as it stands, and the router connects them again on Metal1 to Metal4 beside it (E2 to E4), which
# keeps the upper layers but crosses their wiring into shorts. Kept as ordinary wiring instead, the router rerouted
# them and took 47 Metal5 shapes away (E1).
export ECO_UPPER_NETS = duplicate
$(eco_results)/6_1_fill.odb: $(eco_results)/5_1_patch.odb $(call content,eco/hold_nets.py eco/route_changed.tcl eco/splice_wires.py)
	openroad -no_splash -threads 1 -python -exit eco/hold_nets.py $< $(eco_results)/changed_nets.txt $(eco_results)/5_2_held.def \
	  "$(ECO_FROZEN_LAYERS)"
	$(ECO_BACKEND) run RUN_SCRIPT=$(CURDIR)/eco/route_changed.tcl RUN_LOG_NAME_STEM=5_3_route $(ECO_SETTINGS) \
	  ECO_HELD_DEF=$(CURDIR)/$(eco_results)/5_2_held.def ECO_ROUTED_ODB=$(CURDIR)/$(eco_results)/5_3_routed.odb \
	  ECO_DUPLICATED=$(CURDIR)/$(eco_results)/5_2_held.duplicated.txt
	openroad -no_splash -threads 1 -python -exit eco/splice_wires.py $< $(eco_results)/5_3_routed.odb \
	  $(eco_results)/changed_nets.txt $(eco_results)/5_2_held.duplicated.txt $@
	cp $(top_results)/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(top_results)/6_final.sdc $(eco_results)/5_route.sdc
eco-route: $(eco_results)/6_1_fill.odb

# Final report with extraction, and the GDS with the partitions and SRAMs merged
$(eco_results)/6_final.odb: $(eco_results)/6_1_fill.odb
	$(ECO_BACKEND) do-6_final.sdc do-6_report
$(eco_results)/6_final.gds: $(eco_results)/6_final.odb $(partition_gds)
	$(ECO_BACKEND) do-gds
eco-final: $(eco_results)/6_final.gds

# Density fill of the top on the layers that the ECO changes, with release 1.1's fill kept on the others
$(eco_results)/6_filled.gds: $(eco_results)/6_final.gds $(top_results)/6_filled.gds $(call content,flow/density_fill.py)
	$(DENSITY_FILL) -rd input=$< -rd output=$@ -rd level=top -rd partitions=sarod_channel \
	  -rd layers=Metal1,Metal2,Metal3,Metal4 -rd keep_fill_from=$(top_results)/6_filled.gds
eco-fill: $(eco_results)/6_filled.gds

# Synthesis of the patched RTL with the top's own settings, for the equivalence proof of the patched layout
ECO_SYNTH = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sarod_top/config.mk FLOW_VARIANT=eco
$(eco_results)/1_2_yosys.v: $(ECO_SOURCES)/applied $(channel_views) $(call content,eco/design.json constraints/sarod_top.func.sdc \
  flow/common.mk flow/sarod_top/config.mk flow/sarod_top/synth_canonicalize.tcl)
	$(ECO_SYNTH) VERILOG_FILES="$(addprefix $(CURDIR)/,$(call design_files,eco/design.json))" $(CURDIR)/$@
.PHONY: eco-synth
eco-synth: $(eco_results)/1_2_yosys.v

# Own checks on the ECO's top with the partition, from the ECO's sign-off run
ECO_FLOPS = spare_29_flop spare_30_flop spare_67_flop spare_65_flop spare_20_flop spare_19_flop spare_24_flop spare_26_flop
.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory checks CHECKS_OUT=build/checks-eco CHECKS_TOP_OUT=build/signoff/sarod_top_eco \
	  CHECKS_TOP_DATABASE=$(eco_results)/6_final.odb CHECKS_CHAIN_LENGTHS=eco/scan_chains.txt CHECKS_ECO_FLOPS="$(ECO_FLOPS)"

# Sign-off of the ECO's top, after release 1.1's, since the drc check holds most of the memory
.PHONY: eco-signoff
eco-signoff: $(eco_results)/6_filled.gds $(eco_results)/1_2_yosys.v top-signoff
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/sarod_top_eco.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_STATUS)/sarod_top_eco
