# Project checks beside sign-off

CHECKS_OUT ?= build/checks
CHECKS_CHANNEL_OUT ?= build/signoff/sarod_channel
CHECKS_TOP_OUT ?= build/signoff/sarod_top
CHECKS_CHANNEL_DATABASE ?= build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/6_final.odb
CHECKS_TOP_DATABASE ?= build/sarod_top/results/ihp-sg13g2/sarod_top/base/6_final.odb
CHECKS_CHANNEL_GDS ?= build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/6_filled.gds
CHECKS_TOP_GDS ?= build/sarod_top/results/ihp-sg13g2/sarod_top/base/6_filled.gds
CHECKS_DRC_THREADS ?= 12
CHECKS_SPARES ?= ^spare_
CHECKS_CHAIN_LENGTHS ?=
CHECKS_ECO_FLOPS ?=
CHECKS := scan-shift four-state floorplan-targets clock-tree flat-timing ir-sum tap-currents view-compare edge-drc strict-antenna

.PHONY: checks $(CHECKS)

# Run every check, and carry on past a failure
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

scan-shift:
	status=0; \
	checks/scan_shift sarod_channel $(CHECKS_CHANNEL_OUT)/layout/final.v --work $(CHECKS_OUT)/scan_shift/sarod_channel || status=1; \
	checks/scan_shift sarod_top $(CHECKS_TOP_OUT)/layout/final.v --block $(CHECKS_CHANNEL_OUT)/layout/final.v \
	  --work $(CHECKS_OUT)/scan_shift/sarod_top || status=1; \
	exit $$status

four-state:
	checks/four_state design.json --work $(CHECKS_OUT)/four_state

floorplan-targets:
	status=0; \
	openroad -no_splash -threads 1 -python -exit checks/floorplan_targets.py $(CHECKS_CHANNEL_DATABASE) --spares '$(CHECKS_SPARES)' || status=1; \
	openroad -no_splash -threads 1 -python -exit checks/floorplan_targets.py $(CHECKS_TOP_DATABASE) --spares '$(CHECKS_SPARES)' \
	  $(if $(CHECKS_CHAIN_LENGTHS),--chain-lengths $(CHECKS_CHAIN_LENGTHS)) || status=1; \
	exit $$status

clock-tree:
	TOP_OUT=$(CHECKS_TOP_OUT) CHANNEL_OUT=$(CHECKS_CHANNEL_OUT) WORK=$(CHECKS_OUT)/clock_tree CLOCK_TREE_ECO_FLOPS='$(CHECKS_ECO_FLOPS)' \
	  sta -no_splash -threads 1 -exit checks/clock_tree.tcl

flat-timing:
	TOP_OUT=$(CHECKS_TOP_OUT) CHANNEL_OUT=$(CHECKS_CHANNEL_OUT) WORK=$(CHECKS_OUT)/flat_timing \
	  sta -no_splash -threads 1 -exit checks/flat_timing.tcl

ir-sum:
	python3 checks/ir_sum.py $(CHECKS_CHANNEL_OUT)/report.json $(CHECKS_TOP_OUT)/report.json

tap-currents:
	python3 checks/tap_currents.py $(CHECKS_TOP_OUT)

edge-drc:
	status=0; \
	python3 checks/edge_drc.py $(CHECKS_CHANNEL_GDS) --topcell sarod_channel --cells RM_IHPSG13_1P_1024x64_c2_bm_bist \
	  --kit RM_IHPSG13_1P_1024x64_c2_bm_bist --decks main maximal --jobs $(CHECKS_DRC_THREADS) --work $(CHECKS_OUT)/edge_drc/sarod_channel || status=1; \
	python3 checks/edge_drc.py $(CHECKS_TOP_GDS) --topcell sarod_top --cells sarod_channel RM_IHPSG13_1P_256x32_c2_bm_bist \
	  --kit RM_IHPSG13_1P_256x32_c2_bm_bist --decks main maximal --jobs $(CHECKS_DRC_THREADS) --work $(CHECKS_OUT)/edge_drc/sarod_top || status=1; \
	exit $$status

strict-antenna:
	python3 checks/strict_antenna.py $(CHECKS_TOP_GDS) --topcell sarod_top --threads $(CHECKS_DRC_THREADS) --work $(CHECKS_OUT)/strict_antenna

# The two layout checks on small layouts that break the rules, each of which must fail
.PHONY: layout-checks-fail
layout-checks-fail:
	python3 tests/unit/bad_layouts.py $(CHECKS_OUT)/bad_layouts
	python3 checks/edge_drc.py $(CHECKS_OUT)/bad_layouts/edge_bad.gds --topcell badtop --cells macro --kit macro --window 30 --decks main maximal \
	  --work $(CHECKS_OUT)/bad_layouts/edge_drc > $(CHECKS_OUT)/bad_layouts/edge_drc.log; test $$? = 1
	grep "^FAIL  main deck M3Fil.c, macro" $(CHECKS_OUT)/bad_layouts/edge_drc.log
	python3 checks/strict_antenna.py $(CHECKS_OUT)/bad_layouts/antenna_bad.gds --topcell anttop \
	  --work $(CHECKS_OUT)/bad_layouts/strict_antenna > $(CHECKS_OUT)/bad_layouts/strict_antenna.log; test $$? = 1
	grep "^FAIL  Ant.b_Metal1: 1 markers" $(CHECKS_OUT)/bad_layouts/strict_antenna.log
	@echo "layout-checks-fail: each check failed on its bad layout, at the fault that it holds"
