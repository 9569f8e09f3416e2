# Feldkirch-DPD build

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
THREADS ?= 8
export THREADS

.PHONY: all model-check schedule cases lint ci signoff views clean

all: dpd-place

# reference model and schedule
model-check:
	$(PYTHON) model/check_model.py

schedule:
	$(PYTHON) model/schedule.py --emit rtl/dpd_schedule_pkg.sv

cases:
	$(PYTHON) tests/make_cases.py

# flow of each level
-include flow/tile.mk
-include flow/dpd.mk

# continuous integration
ci:
	bash .ci/checks.sh

clean:
	rm -rf $(BUILD)/tile $(BUILD)/dpd $(BUILD)/signoff
