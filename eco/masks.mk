# Mask layers of the ECO against release 1.1

.PHONY: eco-base-digest eco-base-check eco-masks

GDS_LAYERS = $(or $(PYTHON_EXE),python3) flow/gds_layers.py
ECO_BASE_GDS ?= $(call results,sarod_top)/6_filled.gds
ECO_FILLED_GDS ?= build/sarod_top/results/ihp-sg13g2/sarod_top/eco/6_filled.gds
ECO_BASE_LAYERS ?= eco/base_layers.txt
ECO_REBUILT_LAYERS ?= $(ECO)/base_layers.txt
ECO_MASKS_REPORT ?= $(ECO)/masks.txt
ECO_ALLOWED_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

# Write the committed digest of release 1.1's filled GDS. Neither target builds the GDS, because the flow takes
# hours, so run make top-fill first.
eco-base-digest:
	$(GDS_LAYERS) digest $(ECO_BASE_GDS) $(ECO_BASE_LAYERS) --command "make eco-base-digest"

# Digest the rebuilt GDS and compare it with the committed digest, with no layer allowed to differ
eco-base-check:
	$(GDS_LAYERS) digest $(ECO_BASE_GDS) $(ECO_REBUILT_LAYERS)
	$(GDS_LAYERS) compare $(ECO_BASE_LAYERS) $(ECO_REBUILT_LAYERS)

# Compare the ECO's filled GDS with release 1.1's, with the ECO's metal and via layers allowed to differ
eco-masks:
	mkdir -p $(dir $(ECO_MASKS_REPORT))
	set -o pipefail; $(GDS_LAYERS) compare $(ECO_BASE_GDS) $(ECO_FILLED_GDS) --allow $(ECO_ALLOWED_LAYERS) | tee $(ECO_MASKS_REPORT)
