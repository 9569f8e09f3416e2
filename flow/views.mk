# Hand-off views of both levels
#
# The top's views go to $(VIEWS_DIR), the tile's to $(VIEWS_DIR)/tile. The
# top's abstract and timing views are written from its final database, the
# rest are copies of the flow's files. Build folders enter by content stamps
# of their own (see the Makefile): the flow's stamps of the tile's views
# would pull in the rules that rebuild them.

VIEWS_DIR ?= $(BUILD)/views
VIEWS_TILE := $(VIEWS_DIR)/tile
VIEWS_CORNERS := SS TT FF
VIEWS_STAMPS := $(VIEWS_DIR)/work/stamps
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

# the SDC of each mode, as sign-off reads them
views_sdc = $(shell $(PYTHON) -c 'import tomllib; print(" ".join(f for m in tomllib.load(open("$(1)", "rb"))["mode"] for f in m["sdc"]))')
VIEWS_TOP_SDC := $(call views_sdc,signoff/dpd.toml)
VIEWS_TILE_SDC := $(call views_sdc,signoff/tile.toml)

# the tile's files copied as they are
VIEWS_TILE_COPIES := dpd_tile.lef $(foreach c,$(VIEWS_CORNERS),dpd_tile_$(c).lib dpd_tile_$(c).spef)

VIEWS_FILES := $(VIEWS_DIR)/dpd_top.gds $(VIEWS_DIR)/dpd_top.v $(VIEWS_DIR)/dpd_top.lef \
  $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/dpd_top_$(c).lib $(VIEWS_DIR)/dpd_top_$(c)_early.lib \
    $(VIEWS_DIR)/dpd_top_$(c).spef) \
  $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEWS_TOP_SDC))) \
  $(addprefix $(VIEWS_TILE)/,dpd_tile.gds dpd_tile.v $(VIEWS_TILE_COPIES) $(notdir $(VIEWS_TILE_SDC)))

# the routed top's port arcs, which views-check compares with the views
VIEWS_PORT_ARCS := $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/dpd_top_$(c)_ports.txt)

.PHONY: views-files views-check views-check-lef views-check-gds views-check-timing

# build the stages that the views read, then the views
# Other folders than the flow's own, such as frozen copies, are read as
# they stand, because their stages' rules would rebuild them from the
# current sources.
VIEWS_STAGES ?= $(if $(filter $(BUILD)/dpd,$(DPD_DIR)),dpd-final) \
  $(if $(filter build/tile $(BUILD)/tile,$(TILE_BUILD)),tile-final tile-abstract)
views: $(VIEWS_STAGES)
	$(MAKE) --no-print-directory views-files
views-files: $(VIEWS_FILES) $(VIEWS_PORT_ARCS)
	$(if $(and $(VIEWS_TOP_SDC),$(VIEWS_TILE_SDC)),,$(error views: no SDC found in signoff/dpd.toml or signoff/tile.toml))
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_DIR)"

# stamp a build file by its content
# As in the Makefile, and a missing file fails.
# Stamps that a pattern rule reaches would count as intermediate files and
# be deleted, so they are kept.
views_content = $(addprefix $(VIEWS_STAMPS)/,$(addsuffix .sha256,$(1)))
.PRECIOUS: $(VIEWS_STAMPS)/%.sha256
$(VIEWS_STAMPS)/%.sha256: FORCE
	@test -f $* || { echo "views: $* is missing" >&2; exit 1; }
	@mkdir -p $(@D)
	@tmp=$@.$$$$.new; sha256sum $* > $$tmp; \
	if cmp -s $@ $$tmp; then rm -f $$tmp; elif [ -e $@ ]; then mv -f $$tmp $@; else mv -f $$tmp $@; touch -d @1 $@; fi

# copy the top's layout without the placement blockage marker
# Layouts streamed before gds.sh left placement blockages out carry the
# floorplan's blockage over the notch on 31/0, a layer that the kit's layer
# map leaves free. The script stops if the kit uses that layer.
VIEWS_GDS_MARKER := 31/0
$(VIEWS_DIR)/dpd_top.gds: $(call views_content,$(DPD_DIR)/6_final.gds) $(call content,flow/views/top_gds.py)
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	$(PYTHON_EXE) flow/views/top_gds.py --marker $(VIEWS_GDS_MARKER) \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(DPD_DIR)/6_final.gds $@ \
	  2>&1 | tee $(VIEWS_DIR)/logs/dpd_top_gds.log; test $${PIPESTATUS[0]} -eq 0

# copy the final netlists and the tile's views
$(VIEWS_DIR)/dpd_top.v: $(call views_content,$(DPD_DIR)/6_final.v)
	@mkdir -p $(@D)
	cp $(DPD_DIR)/6_final.v $@
$(VIEWS_TILE)/dpd_tile.gds: $(call views_content,$(TILE_BUILD)/6_final.gds)
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/6_final.gds $@
$(VIEWS_TILE)/dpd_tile.v: $(call views_content,$(TILE_BUILD)/6_final.v)
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/6_final.v $@
$(addprefix $(VIEWS_TILE)/,$(VIEWS_TILE_COPIES)): $(VIEWS_TILE)/%: $(call views_content,$(TILE_BUILD)/%)
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/$* $@

# copy the constraints of each mode
$(addprefix $(VIEWS_DIR)/,$(notdir $(VIEWS_TOP_SDC))): $(VIEWS_DIR)/%: $(call content,$(VIEWS_TOP_SDC))
	@mkdir -p $(@D)
	cp $(filter %/$*,$(VIEWS_TOP_SDC)) $@
$(addprefix $(VIEWS_TILE)/,$(notdir $(VIEWS_TILE_SDC))): $(VIEWS_TILE)/%: $(call content,$(VIEWS_TILE_SDC))
	@mkdir -p $(@D)
	cp $(filter %/$*,$(VIEWS_TILE_SDC)) $@

# write the top's abstract over the L
$(VIEWS_DIR)/dpd_top.lef: $(call views_content,$(DPD_DIR)/6_final.odb) $(call content,flow/views/top_lef.tcl flow/dpd/settings.tcl)
	@mkdir -p $(VIEWS_DIR)/logs
	DPD_DIR=$(DPD_DIR) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/dpd_top_lef.log flow/views/top_lef.tcl

# extract the top and write its timing view, one corner a session
# The session writes the SPEF, the late and the early timing view and last
# the routed top's port arcs for views-check, so the arcs stand for the
# whole session. The four are not targets of one rule: with all of a
# pattern rule's targets asked for, make rebuilt them in every run. The
# early view's rule has the shorter stem, so make takes it over the late's.
$(VIEWS_DIR)/dpd_top_%_early.lib: $(VIEWS_DIR)/reports/dpd_top_%_ports.txt ;
$(VIEWS_DIR)/dpd_top_%.lib: $(VIEWS_DIR)/reports/dpd_top_%_ports.txt ;
$(VIEWS_DIR)/dpd_top_%.spef: $(VIEWS_DIR)/reports/dpd_top_%_ports.txt ;
$(VIEWS_DIR)/reports/dpd_top_%_ports.txt: \
    $(call views_content,$(DPD_DIR)/6_final.odb $(DPD_TILE_VIEWS)/dpd_tile_%.lib) \
    $(call content,flow/views/top_timing.tcl flow/views/early_view.tcl flow/views/port_timing.tcl \
      flow/common/platform.tcl constraints/dpd_func.sdc)
	@mkdir -p $(VIEWS_DIR)/logs
	CORNERS=$* $(DPD_MACRO_ENV) MACRO_LIBS_$*=$(DPD_TILE_VIEWS)/dpd_tile_$*.lib VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/dpd_top_$*.log flow/views/top_timing.tcl

# read every view back
# Each part runs even when one before it fails; the summary lists each.
views-check: views
	@failed=""; \
	for part in lef gds timing; do \
	  $(MAKE) --no-print-directory views-check-$$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL in$$failed"; exit 1; fi; \
	echo "views-check: PASS"

# read both abstracts and check the top's notch
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/dpd_top.lef
views-check-lef:
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_TOP_LEF=$(VIEWS_CHECK_LEF) VIEWS_TILE_LEF=$(VIEWS_TILE)/dpd_tile.lef \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/check_lef.log flow/views/check_lef.tcl

# read both layouts and check the top's notch
views-check-gds:
	@mkdir -p $(VIEWS_DIR)/logs
	$(PYTHON_EXE) flow/views/check_gds.py --tile $(VIEWS_TILE)/dpd_tile.gds --top $(VIEWS_DIR)/dpd_top.gds \
	  2>&1 | tee $(VIEWS_DIR)/logs/check_gds.log; test $${PIPESTATUS[0]} -eq 0

# read the netlists, parasitics, constraints and timing views
# The corners run side by side, one session at a time in each. Every
# session leaves its exit status, and one that leaves none counts as failed.
# The top's late and early timing views are compared with the routed top
# within VIEWS_TOLERANCE_PS on every port arc.
VIEWS_TOLERANCE_PS ?= 2
VIEWS_STA = sta -no_init -no_splash -threads 1 -exit
views-check-timing:
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(VIEWS_DIR)/logs/check_*.rc; \
	run() { \
	  name=$$1; shift; \
	  echo "views-check: $$name, log $(VIEWS_DIR)/logs/check_$$name.log"; \
	  env "$$@" > $(VIEWS_DIR)/logs/check_$$name.log 2>&1; \
	  echo $$? > $(VIEWS_DIR)/logs/check_$$name.rc; \
	}; \
	for corner in $(VIEWS_CORNERS); do \
	  ( run lib_$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	      $(VIEWS_STA) flow/views/check_lib.tcl; \
	    run top_$${corner}_func VIEWS_LEVEL_DIR=$(VIEWS_DIR) VIEWS_CELL=dpd_top VIEWS_CORNER=$$corner \
	      VIEWS_SDC=$(VIEWS_DIR)/dpd_func.sdc $(VIEWS_STA) flow/views/check_netlist.tcl; \
	    run tile_$${corner}_func VIEWS_LEVEL_DIR=$(VIEWS_TILE) VIEWS_CELL=dpd_tile VIEWS_CORNER=$$corner \
	      VIEWS_SDC=$(VIEWS_TILE)/tile_func.sdc $(VIEWS_STA) flow/views/check_netlist.tcl ) & \
	done; \
	wait; \
	run top_SS_shift VIEWS_LEVEL_DIR=$(VIEWS_DIR) VIEWS_CELL=dpd_top VIEWS_CORNER=SS \
	  VIEWS_SDC=$(VIEWS_DIR)/dpd_shift.sdc $(VIEWS_STA) flow/views/check_netlist.tcl & \
	run tile_SS_shift VIEWS_LEVEL_DIR=$(VIEWS_TILE) VIEWS_CELL=dpd_tile VIEWS_CORNER=SS \
	  VIEWS_SDC=$(VIEWS_TILE)/tile_shift.sdc $(VIEWS_STA) flow/views/check_netlist.tcl & \
	wait; \
	failed=""; \
	for name in $(foreach c,$(VIEWS_CORNERS),lib_$(c) top_$(c)_func tile_$(c)_func) top_SS_shift tile_SS_shift; do \
	  log=$(VIEWS_DIR)/logs/check_$$name.log; \
	  grep -E '^(views|FAIL)' $$log; \
	  if grep -E 'Warning.*(not found|matches no|no .* matched)' $$log | grep -v 'Warning 198'; then \
	    failed="$$failed $$name"; \
	  fi; \
	  test "$$(cat $(VIEWS_DIR)/logs/check_$$name.rc 2>/dev/null)" = 0 || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check-timing: FAIL in$$failed"; exit 1; fi; \
	echo "views-check-timing: PASS"
