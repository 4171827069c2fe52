# Release 1.2: the copy-done interrupt, as a metal-only ECO on release 1.1's routed top

ECO = build/eco
ECO_SOURCES = $(ECO)/src
eco_patches = eco/rtl.patch eco/model.patch eco/tb.patch
eco_patched_trees = rtl model tb
eco_copied_trees = tests

.PHONY: eco-sources eco-model-test

# Apply the patches to a copy of the RTL, the reference model and the bench. An empty patch changes nothing.
$(ECO_SOURCES)/applied: $(call content,$(eco_patches) $(shell git ls-files $(eco_patched_trees) $(eco_copied_trees)))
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
