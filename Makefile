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

# Own checks beside sign-off, ahead of the hand-off, whose view comparison reads the same sign-off runs
include checks/checks.mk

# Flow stages, views and hand-off
include flow/flow.mk
include flow/top.mk
include flow/handoff.mk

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

# Full sign-off of every level, then the hand-off views and the own checks, whose view comparison reads the views,
# carrying on past a failure. With make -j2 the partition's run goes beside the top's build. The top's run reads
# the partition's report, so it comes last, alone, since the drc check holds most of the memory and T20 ran out of
# it at -j 6.
SIGNOFF_ARGS =
CHANNEL_SIGNOFF_JOBS = 6
TOP_SIGNOFF_JOBS = 3
SIGNOFF_STATUS = build/signoff-status
.PHONY: channel-signoff top-signoff
channel-signoff: $(channel_results)/6_filled.gds channel-power-sources
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/sarod_channel.toml -j $(CHANNEL_SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_STATUS)/sarod_channel
top-signoff: $(top_results)/6_filled.gds channel-signoff
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/sarod_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_STATUS)/sarod_top
signoff: top-signoff
	status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) checks || status=1; \
	for level in $(LEVELS); do \
	  echo "$$level: signoff exit status $$(cat $(SIGNOFF_STATUS)/$$level)"; \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$level)" = 0 ] || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*
