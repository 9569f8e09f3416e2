# Flat timing and Vt share

FLAT_DIR := $(BUILD)/flat
FLAT_TILE_RUN ?= $(BUILD)/signoff/tile
FLAT_TOP_RUN ?= $(BUILD)/signoff/dpd
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_THREADS ?= 4

VTSHARE_DIR := $(BUILD)/vtshare
VTSHARE_TILE_NETLIST ?= $(FLAT_TILE_RUN)/layout/final.v
VTSHARE_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v

# the specification's SLVT limit, in percent
VTSHARE_LIMIT ?= 35

.PHONY: flat-timing vt-share

# time the top and its tiles flat, one session per corner and mode
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=""; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    echo "flat-timing: corner $$corner, mode $$mode, log $(FLAT_DIR)/$${corner}_$$mode.log"; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_DIR) \
	    FLAT_TILE_NETLIST=$(FLAT_TILE_RUN)/layout/final.v \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	    FLAT_TILE_SPEF=$(FLAT_TILE_RUN)/parasitics/$$corner.spef \
	    FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$corner.spef \
	    FLAT_SDC=constraints/dpd_$$mode.sdc \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/check/flat_timing.tcl \
	      2>&1 | tee $(FLAT_DIR)/$${corner}_$$mode.log | grep --line-buffered -E '^(flat|FAIL|setup|hold|mean|drivers)'; \
	    test $${PIPESTATUS[0]} -eq 0 || failed="$$failed $${corner}_$$mode"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL in$$failed"; exit 1; fi; \
	echo "flat-timing: PASS"

# count SLVT cells over the whole design
vt-share:
	@mkdir -p $(VTSHARE_DIR)
	$(PYTHON) flow/check/vt_share.py --tile $(VTSHARE_TILE_NETLIST) --top $(VTSHARE_TOP_NETLIST) \
	  --limit $(VTSHARE_LIMIT) --report $(VTSHARE_DIR)/vt_share.txt
