# Flat timing and Vt share

FLAT_DIR := $(BUILD)/flat
FLAT_TILE_RUN ?= $(BUILD)/signoff/tile
FLAT_TOP_RUN ?= $(BUILD)/signoff/dpd
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func shift

VTSHARE_DIR := $(BUILD)/vtshare
VTSHARE_TILE_NETLIST ?= $(FLAT_TILE_RUN)/layout/final.v
VTSHARE_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v

# the specification's SLVT limit, in percent
VTSHARE_LIMIT ?= 35

.PHONY: flat-timing vt-share

# time the top and its tiles flat, one session per corner and mode
# The sessions run side by side; each writes its log and exit status, and
# a session that leaves no status counts as failed.
FLAT_THREADS ?= 2
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.rc; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    echo "flat-timing: corner $$corner, mode $$mode, log $(FLAT_DIR)/$${corner}_$$mode.log"; \
	    ( FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_DIR) \
	      FLAT_TILE_NETLIST=$(FLAT_TILE_RUN)/layout/final.v \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	      FLAT_TILE_SPEF=$(FLAT_TILE_RUN)/parasitics/$$corner.spef \
	      FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$corner.spef \
	      FLAT_SDC=constraints/dpd_$$mode.sdc \
	      sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/check/flat_timing.tcl \
	        > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1; \
	      echo $$? > $(FLAT_DIR)/$${corner}_$$mode.rc ) & \
	  done; \
	done; \
	wait; \
	failed=""; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    grep -E '^(flat|FAIL|setup|hold|mean|drivers)' $(FLAT_DIR)/$${corner}_$$mode.log; \
	    test "$$(cat $(FLAT_DIR)/$${corner}_$$mode.rc 2>/dev/null)" = 0 || failed="$$failed $${corner}_$$mode"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL in$$failed"; exit 1; fi; \
	echo "flat-timing: PASS"

# count SLVT cells over the whole design
vt-share:
	@mkdir -p $(VTSHARE_DIR)
	$(PYTHON) flow/check/vt_share.py --tile $(VTSHARE_TILE_NETLIST) --top $(VTSHARE_TOP_NETLIST) \
	  --limit $(VTSHARE_LIMIT) --report $(VTSHARE_DIR)/vt_share.txt
