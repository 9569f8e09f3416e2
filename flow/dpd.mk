# Top-level flow: synthesis, floorplan and grid, placement, clock tree,
# routing, GDS
#
# Source files and the tile's views enter by their content stamps (see the
# Makefile), so a fresh checkout over a kept build folder rebuilds only what
# changed.

DPD_DIR := $(BUILD)/dpd
DPD_PLATFORM := $(FLOW_HOME)/platforms/asap7
DPD_THREADS ?= $(THREADS)
# Detailed routing and the ECO stage run with the machine's 15 cores:
# detailed routing takes most of the flow's time and runs alone. The router
# and repair give the same database at any thread count: the top's detailed
# route at 15 threads gave its signed-off 5_route.odb, built at 14, byte for
# byte, as did the ECO stage its 5_3_eco.odb, and the tile's global route and
# repair at 6 threads and its detailed route at 7 gave its signed-off
# 5_1_grt.odb and 5_route.odb, built at 8. The top's global route stays at
# the pinned count: at 15 threads its database differed from the signed-off
# one in bytes (its DEF, route guides and access points did not), which its
# database also does at one count (runs/release-1.0.rst), and the detailed
# route from it was not run.
DPD_ROUTE_THREADS ?= 15
DPD_TILE_VIEWS ?= $(or $(TILE_BUILD),$(BUILD)/tile)
DPD_RTL ?= $(filter-out rtl/dpd_tile.sv,$(wildcard rtl/*.sv))
DPD_SDC := constraints/dpd_func.sdc constraints/dpd_shift.sdc
DPD_SCRIPTS := $(call content,flow/common/platform.tcl flow/dpd/settings.tcl constraints/dpd_func.sdc)

# macro views
# The SRAMs have typical views only, which serve at every corner.
DPD_SRAMS := fakeram_256x128 fakeregfile_64x64
DPD_TILE_LEF := $(DPD_TILE_VIEWS)/dpd_tile.lef
DPD_VIEWS_TILE_SS := $(DPD_TILE_VIEWS)/dpd_tile_SS.lib
DPD_TILE_LIBS := $(DPD_VIEWS_TILE_SS) $(DPD_TILE_VIEWS)/dpd_tile_FF.lib
DPD_MACRO_ENV := \
	MACRO_LEFS="$(foreach m,$(DPD_SRAMS),$(DPD_PLATFORM)/lef/$(m).lef) $(DPD_TILE_LEF)" \
	MACRO_LIBS="$(foreach m,$(DPD_SRAMS),$(DPD_PLATFORM)/lib/NLDM/$(m).lib)" \
	MACRO_LIBS_SS="$(DPD_TILE_VIEWS)/dpd_tile_SS.lib" \
	MACRO_LIBS_FF="$(DPD_TILE_VIEWS)/dpd_tile_FF.lib" \
	DPD_DIR=$(DPD_DIR)

# the placed tile's views for synthesis, floorplan and placement
# The placed tile's abstract equals the routed tile's (the tile's view rule
# compares them), and placement times the tiles with ideal clocks anyway, so
# the top's front end runs beside the tile's tree and routing.
DPD_TILE_PLACE_VIEWS ?= $(DPD_TILE_VIEWS)/place
DPD_TILE_PLACE_LEF := $(DPD_TILE_PLACE_VIEWS)/dpd_tile.lef
DPD_TILE_PLACE_LIBS := $(DPD_TILE_PLACE_VIEWS)/dpd_tile_SS.lib $(DPD_TILE_PLACE_VIEWS)/dpd_tile_FF.lib
DPD_FRONT_ENV := \
	MACRO_LEFS="$(foreach m,$(DPD_SRAMS),$(DPD_PLATFORM)/lef/$(m).lef) $(DPD_TILE_PLACE_LEF)" \
	MACRO_LIBS="$(foreach m,$(DPD_SRAMS),$(DPD_PLATFORM)/lib/NLDM/$(m).lib)" \
	MACRO_LIBS_SS="$(DPD_TILE_PLACE_VIEWS)/dpd_tile_SS.lib" \
	MACRO_LIBS_FF="$(DPD_TILE_PLACE_VIEWS)/dpd_tile_FF.lib" \
	DPD_DIR=$(DPD_DIR)

# the tile's views by content: a view rewritten unchanged rebuilds nothing
# Synthesis reads the slow view only for the tile's ports, and placement
# needs the abstract, so the timing views enter at the clock tree, where the
# tiles' insertion delays and all later repair depend on them.
DPD_TILE_LIB_STAMPS := $(call content,$(DPD_TILE_LIBS))
$(call content,$(DPD_TILE_PLACE_LEF)): $(DPD_TILE_PLACE_LEF)
$(call content,$(DPD_VIEWS_TILE_SS)): $(DPD_VIEWS_TILE_SS)
$(call content,$(DPD_TILE_VIEWS)/dpd_tile_FF.lib): $(DPD_TILE_VIEWS)/dpd_tile_FF.lib
$(call content,$(DPD_DIR)/1_synth.v): $(DPD_DIR)/1_synth.v

DPD_OPENROAD = $(DPD_MACRO_ENV) openroad -no_init -no_splash -threads $(DPD_THREADS) -exit
DPD_FRONT_OPENROAD = $(DPD_FRONT_ENV) openroad -no_init -no_splash -threads $(DPD_THREADS) -exit

.PHONY: dpd-synth dpd-floorplan dpd-place dpd-cts dpd-route dpd-eco dpd-final dpd-layout dpd-final-reports dpd-gds \
  dpd-check dpd-check-final

dpd-synth: $(DPD_DIR)/1_synth.v
dpd-floorplan: $(DPD_DIR)/3_pdn.odb
dpd-place: $(DPD_DIR)/4_place.odb
dpd-cts: $(DPD_DIR)/4_cts.odb
dpd-route: $(DPD_DIR)/5_1_grt.odb
dpd-eco: $(DPD_DIR)/5_3_eco.odb
dpd-final: dpd-layout dpd-final-reports
dpd-layout: $(DPD_DIR)/6_final.odb $(DPD_DIR)/6_final.gds
dpd-final-reports: $(DPD_DIR)/reports/6_final_shift_summary.txt
dpd-gds: $(DPD_DIR)/6_final.gds
dpd-check: $(DPD_DIR)/4_place.odb
	CHECK_DB=$< openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl
dpd-check-final: $(DPD_DIR)/6_final.odb
	CHECK_DB=$< openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl

# hold the floorplan and grid to the floorplan targets, as CI does
# Standard cells are placed and the scan chains stitched only by placement,
# so on the grid's database the check's items on them fail. Only those may
# fail here, and dpd-check judges them on the placed top.
DPD_FLOORPLAN_DB ?= $(DPD_DIR)/3_pdn.odb
DPD_FLOORPLAN_LOG ?= $(DPD_DIR)/logs/check_floorplan.log
DPD_PLACEMENT_ITEMS := placement: [0-9]+ of [0-9]+ cells placed|chain [0-7]: scan_out\[[0-7]\] back to no port through 0 top-level flops and 0 tile|chains: 0 of [0-9]+ scan flops on a chain
.PHONY: dpd-check-floorplan
dpd-check-floorplan: $(DPD_FLOORPLAN_DB)
	@mkdir -p $(dir $(DPD_FLOORPLAN_LOG))
	CHECK_DB=$< openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl 2>&1 | tee $(DPD_FLOORPLAN_LOG); \
	  test $${PIPESTATUS[0]} -le 1
	grep -Eq "^check_floorplan: (all checks passed|[0-9]+ checks failed)$$" $(DPD_FLOORPLAN_LOG)
	@echo "dpd-check-floorplan: items on placed cells and scan chains are left to dpd-check after placement"
	! grep -E "^  FAIL  " $(DPD_FLOORPLAN_LOG) | grep -Ev "^  FAIL  ($(DPD_PLACEMENT_ITEMS))$$"
	@echo "dpd-check-floorplan: every item of the floorplan and grid passed"

# synthesis with the tiles and SRAMs as black boxes
# The tile comes from its Liberty view, as a hardened block, so its RTL
# stays out of the file list.
$(DPD_DIR)/1_synth.v: $(call content,$(DPD_RTL) flow/dpd/synth.tcl flow/common/synth.tcl) | $(DPD_TILE_PLACE_LIBS)
	@mkdir -p $(DPD_DIR)/logs
	SYNTH_TOP=dpd_top SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(DPD_DIR)/reports \
	SYNTH_FILES="$(DPD_RTL)" \
	SYNTH_MACRO_LIBS="$(foreach m,$(DPD_SRAMS),$(DPD_PLATFORM)/lib/NLDM/$(m).lib) $(firstword $(DPD_TILE_PLACE_LIBS))" \
	yosys -q -l $(DPD_DIR)/logs/1_synth.log -c flow/dpd/synth.tcl

# outline, macros, rows, taps and pins
$(DPD_DIR)/2_floorplan.odb: $(call content,$(DPD_DIR)/1_synth.v $(DPD_TILE_PLACE_LEF)) \
    $(call content,flow/dpd/floorplan.tcl flow/common/scan_swap.tcl) $(DPD_SCRIPTS) | $(DPD_TILE_PLACE_LIBS)
	$(DPD_FRONT_OPENROAD) flow/dpd/floorplan.tcl 2>&1 | tee $(DPD_DIR)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# power grid and bump sources
$(DPD_DIR)/3_pdn.odb: $(DPD_DIR)/2_floorplan.odb \
    $(call content,flow/dpd/pdn.tcl flow/dpd/pins.tcl flow/dpd/bumps.tcl) $(DPD_SCRIPTS)
	$(DPD_FRONT_OPENROAD) flow/dpd/pdn.tcl 2>&1 | tee $(DPD_DIR)/logs/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

# scan, placement, repair and timing at the slow corner
$(DPD_DIR)/4_place.odb: $(DPD_DIR)/3_pdn.odb $(call content,flow/dpd/place.tcl flow/dpd/scan_stitch.tcl $(DPD_SDC)) \
    $(DPD_SCRIPTS)
	$(DPD_FRONT_OPENROAD) flow/dpd/place.tcl 2>&1 | tee $(DPD_DIR)/logs/4_place.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) dpd-report DPD_REPORT_STAGE=4_place

# clock tree and repair, with both corners loaded
# The scan order and repair run in a session of their own, on the tree's
# database read afresh.
$(DPD_DIR)/4_cts.odb: $(DPD_DIR)/4_place.odb \
    $(call content,flow/dpd/cts.tcl flow/dpd/cts_repair.tcl flow/dpd/scan_leaves.tcl flow/dpd/clock_buffers.tcl flow/common/clock_report.tcl) \
    $(DPD_TILE_LIB_STAMPS) $(DPD_SCRIPTS) | $(DPD_TILE_LEF)
	CORNERS="SS FF" $(DPD_OPENROAD) flow/dpd/cts.tcl 2>&1 | tee $(DPD_DIR)/logs/4_cts.log; test $${PIPESTATUS[0]} -eq 0
	CORNERS="SS FF" $(DPD_OPENROAD) flow/dpd/cts_repair.tcl 2>&1 | tee $(DPD_DIR)/logs/4_cts_repair.log; test $${PIPESTATUS[0]} -eq 0

# global routing and repair
$(DPD_DIR)/5_1_grt.odb: $(DPD_DIR)/4_cts.odb $(call content,flow/dpd/route.tcl) $(DPD_SCRIPTS)
	CORNERS="SS FF" $(DPD_OPENROAD) flow/dpd/route.tcl 2>&1 | tee $(DPD_DIR)/logs/5_1_grt.log; test $${PIPESTATUS[0]} -eq 0

# detailed routing
$(DPD_DIR)/5_route.odb: $(DPD_DIR)/5_1_grt.odb $(call content,flow/dpd/detail_route.tcl) $(DPD_SCRIPTS)
	CORNERS="SS FF" $(DPD_MACRO_ENV) openroad -no_init -no_splash -threads $(DPD_ROUTE_THREADS) -exit flow/dpd/detail_route.tcl 2>&1 | tee $(DPD_DIR)/logs/5_2_route.log; test $${PIPESTATUS[0]} -eq 0

# split the routed top's long clock wires, then repair on its own
# extraction, and route what changed
ECO_OPENROAD = CORNERS="SS FF" $(DPD_MACRO_ENV) openroad -no_init -no_splash -threads $(DPD_ROUTE_THREADS) -exit flow/dpd/eco.tcl
$(DPD_DIR)/5_3_clock.odb: $(DPD_DIR)/5_route.odb $(call content,flow/dpd/eco.tcl flow/dpd/clock_buffers.tcl) $(DPD_SCRIPTS)
	ECO_STEP=clock $(ECO_OPENROAD) 2>&1 | tee $(DPD_DIR)/logs/5_3_clock.log; test $${PIPESTATUS[0]} -eq 0
$(DPD_DIR)/5_3_eco.odb: $(DPD_DIR)/5_3_clock.odb $(call content,flow/dpd/eco.tcl flow/dpd/extract.tcl flow/dpd/clock_buffers.tcl flow/dpd/slow_wires.tcl) $(DPD_SCRIPTS)
	EXTRACT_STAGE=5_3_clock CORNERS="SS FF" $(DPD_OPENROAD) flow/dpd/extract.tcl 2>&1 | tee $(DPD_DIR)/logs/5_3_extract.log; test $${PIPESTATUS[0]} -eq 0
	ECO_STEP=repair $(ECO_OPENROAD) 2>&1 | tee $(DPD_DIR)/logs/5_3_eco.log; test $${PIPESTATUS[0]} -eq 0

# fit the global-route estimate's layer values to the routed top
# Not part of the chain: it rewrites flow/dpd/layer_rc.tcl from the built
# top's global route and the extraction before its ECO stage, and the
# commit that takes the new file names the run in its header through
# RC_SOURCE.
.PHONY: dpd-layer-rc
RC_SOURCE ?= the top built in $(DPD_DIR)
dpd-layer-rc: $(DPD_DIR)/5_3_eco.odb
	RC_SPEF=$(DPD_DIR)/5_3_clock.spef RC_OUT=$(DPD_DIR)/reports/rc_sample.csv CORNERS="SS FF" \
	  $(DPD_OPENROAD) flow/dpd/rc_sample.tcl 2>&1 | tee $(DPD_DIR)/logs/rc_sample.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/dpd/rc_fit.py $(DPD_DIR)/reports/rc_sample.csv --source "$(RC_SOURCE)" --out flow/dpd/layer_rc.tcl

# hold the routed top to the sign-off bars on its own extraction
# Not part of the chain: flow/dpd/eco_check.tcl reads the clock step's
# database and its extraction, lists the bars that they miss, tries
# threshold-voltage swaps of the same outline on setup, hold and slew
# misses, and writes the database to ECO_CHECK_OUT only if every bar is then
# met (runs/eco-check.rst).
.PHONY: dpd-eco-check
dpd-eco-check: $(DPD_DIR)/5_3_eco.odb
	ECO_CHECK_OUT=$(DPD_DIR)/5_3_eco_check.odb CORNERS="SS FF" $(DPD_MACRO_ENV) openroad -no_init -no_splash \
	  -threads $(DPD_ROUTE_THREADS) -exit flow/dpd/eco_check.tcl 2>&1 | tee $(DPD_DIR)/logs/5_3_check.log; test $${PIPESTATUS[0]} -eq 0

# fill, final database, DEF and netlist
$(DPD_DIR)/6_final.odb: $(DPD_DIR)/5_3_eco.odb $(call content,flow/dpd/final.tcl)
	$(DPD_OPENROAD) flow/dpd/final.tcl 2>&1 | tee $(DPD_DIR)/logs/6_final.log; test $${PIPESTATUS[0]} -eq 0

# timing reports and picture of the final database
# Sign-off reads the database and GDS, not these, so make signoff builds
# them beside the top's sign-off (flow/signoff.sh) rather than ahead of it.
$(DPD_DIR)/reports/6_final_shift_summary.txt: $(DPD_DIR)/6_final.odb \
    $(call content,flow/dpd/report.tcl flow/dpd/image.tcl)
	$(MAKE) dpd-report DPD_REPORT_STAGE=6_final

# GDS with the tiles' layout
$(DPD_DIR)/6_final.gds: $(DPD_DIR)/6_final.odb $(DPD_TILE_VIEWS)/6_final.gds $(call content,flow/common/gds.sh)
	flow/common/gds.sh dpd_top $(DPD_DIR)/6_final.def $@ \
	  "$(foreach m,$(DPD_SRAMS),$(DPD_PLATFORM)/lef/$(m).lef) $(abspath $(DPD_TILE_LEF))" "$(DPD_TILE_VIEWS)/6_final.gds"

# own static drop of a placed stage, fed from the bumps
# It judges the grid before routing; sign-off's ir check is the verdict.
DPD_IR_STAGE ?= 4_place
.PHONY: dpd-ir
dpd-ir: $(DPD_DIR)/$(DPD_IR_STAGE).odb
	DPD_IR_STAGE=$(DPD_IR_STAGE) DPD_DIR=$(DPD_DIR) openroad -no_init -no_splash -threads $(DPD_THREADS) -exit flow/dpd/ir.tcl \
	  > $(DPD_DIR)/logs/$(DPD_IR_STAGE)_ir.log 2>&1
	cat $(DPD_DIR)/reports/$(DPD_IR_STAGE)_ir.txt

# timing in both modes and a picture of a placed stage
# The placed stage is timed with the placed tile's views, like placement.
DPD_REPORT_STAGE ?= 4_place
DPD_REPORT_ENV = $(if $(filter 4_place,$(DPD_REPORT_STAGE)),$(DPD_FRONT_ENV),$(DPD_MACRO_ENV))
.PHONY: dpd-report
dpd-report:
	for mode in func shift; do \
	  CORNERS="SS FF" DPD_REPORT_STAGE=$(DPD_REPORT_STAGE) DPD_REPORT_MODE=$$mode $(DPD_REPORT_ENV) \
	    openroad -no_init -no_splash -threads $(DPD_THREADS) -exit flow/dpd/report.tcl \
	    > $(DPD_DIR)/logs/$(DPD_REPORT_STAGE)_report_$$mode.log 2>&1 || exit 1; \
	  cat $(DPD_DIR)/reports/$(DPD_REPORT_STAGE)_$${mode}_summary.txt; \
	done
	QT_QPA_PLATFORM=offscreen DPD_REPORT_STAGE=$(DPD_REPORT_STAGE) $(DPD_REPORT_ENV) openroad -no_init -no_splash -threads 1 -gui -exit flow/dpd/image.tcl \
	  > $(DPD_DIR)/logs/$(DPD_REPORT_STAGE)_image.log 2>&1
