# Top-level flow: synthesis, floorplan and grid, placement

DPD_DIR := $(BUILD)/dpd
DPD_PLATFORM := $(FLOW_HOME)/platforms/asap7
DPD_THREADS ?= $(THREADS)
DPD_TILE_VIEWS ?= $(or $(TILE_BUILD),$(BUILD)/tile)
DPD_RTL ?= $(filter-out rtl/dpd_tile.sv,$(wildcard rtl/*.sv))
DPD_SDC := constraints/dpd_func.sdc constraints/dpd_shift.sdc
DPD_SCRIPTS := flow/common/platform.tcl flow/dpd/settings.tcl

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

DPD_OPENROAD = $(DPD_MACRO_ENV) openroad -no_init -no_splash -threads $(DPD_THREADS) -exit

.PHONY: dpd-synth dpd-floorplan dpd-place dpd-check

dpd-synth: $(DPD_DIR)/1_synth.v
dpd-floorplan: $(DPD_DIR)/3_pdn.odb
dpd-place: $(DPD_DIR)/4_place.odb
dpd-check: $(DPD_DIR)/4_place.odb
	CHECK_DB=$< openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl

# synthesis with the tiles and SRAMs as black boxes
# The tile comes from its Liberty view, as a hardened block, so its RTL
# stays out of the file list.
$(DPD_DIR)/1_synth.v: $(DPD_RTL) $(DPD_TILE_LIBS) flow/dpd/synth.tcl flow/common/synth.tcl
	@mkdir -p $(DPD_DIR)/logs
	SYNTH_TOP=dpd_top SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(DPD_DIR)/reports SYNTH_CLOCK_PS=1000 \
	SYNTH_FILES="$(DPD_RTL)" \
	SYNTH_MACRO_LIBS="$(foreach m,$(DPD_SRAMS),$(DPD_PLATFORM)/lib/NLDM/$(m).lib) $(DPD_VIEWS_TILE_SS)" \
	yosys -q -l $(DPD_DIR)/logs/1_synth.log -c flow/dpd/synth.tcl

# outline, macros, rows, taps and pins
$(DPD_DIR)/2_floorplan.odb: $(DPD_DIR)/1_synth.v $(DPD_TILE_LEF) $(DPD_TILE_LIBS) flow/dpd/floorplan.tcl flow/common/scan_swap.tcl $(DPD_SCRIPTS)
	$(DPD_OPENROAD) flow/dpd/floorplan.tcl 2>&1 | tee $(DPD_DIR)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# power grid and bump sources
$(DPD_DIR)/3_pdn.odb: $(DPD_DIR)/2_floorplan.odb flow/dpd/pdn.tcl flow/dpd/pins.tcl flow/dpd/bumps.tcl $(DPD_SCRIPTS)
	$(DPD_OPENROAD) flow/dpd/pdn.tcl 2>&1 | tee $(DPD_DIR)/logs/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

# scan, placement, repair and timing at the slow corner
$(DPD_DIR)/4_place.odb: $(DPD_DIR)/3_pdn.odb flow/dpd/place.tcl flow/dpd/scan_stitch.tcl $(DPD_SDC) $(DPD_SCRIPTS)
	$(DPD_OPENROAD) flow/dpd/place.tcl 2>&1 | tee $(DPD_DIR)/logs/4_place.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) dpd-report DPD_REPORT_STAGE=4_place

# timing in both modes and a picture of a placed stage
DPD_REPORT_STAGE ?= 4_place
.PHONY: dpd-report
dpd-report:
	for mode in func shift; do \
	  DPD_REPORT_STAGE=$(DPD_REPORT_STAGE) DPD_REPORT_MODE=$$mode $(DPD_OPENROAD) flow/dpd/report.tcl \
	    > $(DPD_DIR)/logs/$(DPD_REPORT_STAGE)_report_$$mode.log 2>&1 || exit 1; \
	  cat $(DPD_DIR)/reports/$(DPD_REPORT_STAGE)_$${mode}_summary.txt; \
	done
	QT_QPA_PLATFORM=offscreen DPD_REPORT_STAGE=$(DPD_REPORT_STAGE) $(DPD_MACRO_ENV) openroad -no_init -no_splash -threads 1 -gui -exit flow/dpd/image.tcl \
	  > $(DPD_DIR)/logs/$(DPD_REPORT_STAGE)_image.log 2>&1
