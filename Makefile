# Sarod-HDR build and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := sarod_channel sarod_top

.PHONY: all test model-test unit-test bench mutants early check-floorplan signoff clean

all: handoff

# Content stamps of committed inputs. A stamp is rewritten only when its file's content changes, and takes the
# file's own date when first made, so stages follow what their inputs say rather than when they were checked out.
STAMPS = build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if [ ! -f $@ ]; then mv $@.new $@; touch -r $* $@; elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: FORCE

# Flow stages, views and hand-off
include flow/flow.mk
include flow/top.mk
include flow/handoff.mk

# Own checks beside sign-off
include checks/checks.mk

# Quick checks run on every landing
test:
	tests/run_ci.sh

model-test:
	python3 -m unittest discover -s model -v

unit-test:
	tests/unit/run_stats_saturation.sh

bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench || exit 1; done

mutants:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only mutants || exit 1; done

# Full sign-off of every level, partition first, then the own checks, carrying on past a failure
signoff: $(channel_results)/6_filled.gds channel-power-sources $(top_results)/6_filled.gds
	status=0; \
	signoff run signoff/sarod_channel.toml || status=1; \
	signoff run signoff/sarod_top.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
