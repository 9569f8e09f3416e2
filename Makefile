# Feldkirch-DPD build

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
THREADS ?= 8
export THREADS

.PHONY: all model-check schedule cases lint ci signoff signoff-tile views clean FORCE

all: dpd-final

# content stamps
# A stamp is rewritten only when its file's content changes, so targets that
# depend on stamps follow content, not dates. A stamp made for the first
# time is dated at the epoch: the build folder is kept across checkouts and
# its results stand until an input really changes. Each make writes its own
# temporary file, since sign-off runs several makes side by side over one
# build folder (two once raced on one temporary name).
STAMPS := $(BUILD)/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@tmp=$@.$$$$.new; sha256sum $* > $$tmp; \
	if cmp -s $@ $$tmp; then rm -f $$tmp; elif [ -e $@ ]; then mv -f $$tmp $@; else mv -f $$tmp $@; touch -d @1 $@; fi

# reference model and schedule
model-check:
	$(PYTHON) model/check_model.py

schedule:
	$(PYTHON) model/schedule.py --emit rtl/dpd_schedule_pkg.sv

cases:
	$(PYTHON) tests/make_cases.py

# flow of each level, and the project's own checks
-include flow/tile.mk
-include flow/dpd.mk
-include flow/check/checks.mk
-include tests/checks.mk
-include flow/views.mk

# sign-off of both levels and the project's own checks
# Every part runs even when one before it fails; the summary lists each.
# The tile's phase runs as soon as the tile is finished, beside the top's
# routing; its parts' results wait in build/signoff/parts-tile. The top's
# phase starts on the final database and GDS, and builds the top's final
# reports beside its sign-off. The top's layout comes first among the
# prerequisites, so that make gives its chain, the longest, a job slot as
# soon as the tile's slow and fast views exist, ahead of the tile's typical
# view and reports.
signoff-tile: tile-final tile-abstract tile-reports
	bash flow/signoff.sh tile

signoff: dpd-layout signoff-tile
	bash flow/signoff.sh top

# continuous integration
ci:
	bash .ci/checks.sh

clean:
	rm -rf $(BUILD)/tile $(BUILD)/dpd $(BUILD)/signoff $(STAMPS)
