# Rotation tile flow
#
# Each stage reads the database of the one before and writes its own. Source
# files enter by their content stamps (see the Makefile), so a fresh checkout
# over a kept build folder rebuilds only what changed.

TILE_BUILD ?= build/tile
TILE_THREADS ?= 8
# Global and detailed routing give the same database at any thread count
# (global routing and repair at 6 threads and detailed routing at 7 gave the
# signed-off tile's 5_1_grt.odb and 5_route.odb, built at 8, byte for byte),
# so they get most of the machine: they are the tile's longest steps, their
# pin access runs on every core, and the top's clock tree waits for the
# tile's routed views.
TILE_ROUTE_THREADS ?= 14
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')

# floorplan
TILE_UTILIZATION ?= 0.60
TILE_ASPECT ?= 1.871

# flavours: LVT first for flops and clock buffers, RVT for the taps and the
# driver of the port constraints
TILE_VT ?= L R

# stage that the top's views come from: 6_final, or 4_place for CI
TILE_VIEW_STAGE ?= 6_final
TILE_PLACE_VIEWS := $(TILE_BUILD)/place

TILE_OPENROAD = TILE_BUILD=$(TILE_BUILD) TILE_UTILIZATION=$(TILE_UTILIZATION) \
  TILE_ASPECT=$(TILE_ASPECT) VT_FLAVOURS="$(TILE_VT)" \
  openroad -no_init -no_splash -threads $(TILE_THREADS) -exit
TILE_ROUTE_OPENROAD = $(subst -threads $(TILE_THREADS) ,-threads $(TILE_ROUTE_THREADS) ,$(TILE_OPENROAD))
TILE_COMMON := $(call content,flow/common/platform.tcl constraints/tile_func.sdc)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-gds tile-abstract \
  tile-check-slices tile-slice-report tile-image tile-clean tile-global-check tile-check-floorplan \
  tile-reports

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/reports/4_place_timing_SS.txt $(TILE_BUILD)/reports/4_place_timing_FF.txt \
  tile-image
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_1_grt.odb
tile-final: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds
tile-gds: $(TILE_BUILD)/6_final.gds
tile-abstract: $(TILE_BUILD)/dpd_tile.lef $(TILE_BUILD)/dpd_tile_SS.lib $(TILE_BUILD)/dpd_tile_FF.lib \
  $(TILE_BUILD)/dpd_tile_TT.lib
tile-reports: $(foreach c,SS FF,$(TILE_BUILD)/reports/6_final_timing_$(c).txt) \
  $(TILE_BUILD)/reports/tile_route.png $(TILE_BUILD)/reports/slice_report.txt

$(TILE_BUILD)/1_synth.v: $(call content,$(TILE_RTL) flow/common/synth.tcl)
	mkdir -p $(TILE_BUILD)/logs
	TMPDIR=/tmp SYNTH_TOP=dpd_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_CLOCK_PS=1000 \
	  SYNTH_VT="$(firstword $(TILE_VT))" SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(TILE_BUILD)/reports \
	  yosys -q -c flow/common/synth.tcl -l $(TILE_BUILD)/logs/1_synth.log

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v \
    $(call content,flow/tile/floorplan.tcl flow/common/scan_swap.tcl) $(TILE_COMMON)
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/2_floorplan.log flow/tile/floorplan.tcl

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/2_floorplan.odb $(call content,flow/tile/pdn.tcl)
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/3_pdn.log flow/tile/pdn.tcl

$(TILE_BUILD)/4_1_slices.odb: $(TILE_BUILD)/3_pdn.odb $(call content,flow/tile/slices.tcl)
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_1_slices.log flow/tile/slices.tcl

$(TILE_BUILD)/4_2_global.odb: $(TILE_BUILD)/4_1_slices.odb \
    $(call content,flow/tile/global.tcl flow/common/scan_stitch.tcl) $(TILE_COMMON)
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_2_global.log flow/tile/global.tcl

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/4_2_global.odb $(call content,flow/tile/place.tcl) $(TILE_COMMON)
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_place.log flow/tile/place.tcl

# clock tree, with both corners loaded for repair
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/4_place.odb $(call content,flow/tile/cts.tcl) $(TILE_COMMON)
	CORNERS="SS FF" $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_3_cts.log flow/tile/cts.tcl

# global routing and repair
$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb $(call content,flow/tile/route.tcl) $(TILE_COMMON)
	mkdir -p $(TILE_BUILD)/reports
	CORNERS="SS FF" $(TILE_ROUTE_OPENROAD) -log $(TILE_BUILD)/logs/5_1_grt.log flow/tile/route.tcl

# detailed routing
$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/5_1_grt.odb $(call content,flow/tile/detail_route.tcl) $(TILE_COMMON)
	CORNERS="SS FF" $(TILE_ROUTE_OPENROAD) -log $(TILE_BUILD)/logs/5_2_route.log flow/tile/detail_route.tcl

# fill, final database, DEF and netlist
$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_route.odb $(call content,flow/tile/final.tcl)
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/6_final.log flow/tile/final.tcl

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb $(call content,flow/common/gds.sh)
	flow/common/gds.sh dpd_tile $(TILE_BUILD)/6_final.def $@

# report timing one corner a session
$(TILE_BUILD)/reports/%_timing_SS.txt $(TILE_BUILD)/reports/%_timing_FF.txt: $(TILE_BUILD)/%.odb \
    $(call content,flow/tile/report.tcl) $(TILE_COMMON)
	for corner in SS FF; do \
	  CORNERS=$$corner TILE_REPORT_STAGE=$* $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/$*_report_$$corner.log \
	    flow/tile/report.tcl || exit 1; \
	done

# check the slice registers on their sites in the routed tile
TILE_SLICE_DB ?= $(TILE_BUILD)/6_final.odb
tile-check-slices: $(TILE_SLICE_DB)
	TILE_CHECK_DB=$< $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/check_slices.log flow/tile/check_slices.tcl

# list the slice registers of the routed tile by pipeline, stage and bit
# The check's script writes the report and then ends with status 2 when a
# register is off its site or a column out of bit order, so the report is
# kept and tile-check-slices is the target that fails.
tile-slice-report: $(TILE_BUILD)/reports/slice_report.txt
$(TILE_BUILD)/reports/slice_report.txt: $(TILE_BUILD)/6_final.odb $(call content,flow/tile/check_slices.tcl)
	TILE_CHECK_DB=$< TILE_SLICE_REPORT=$@ $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/slice_report.log \
	  flow/tile/check_slices.tcl || test $$? -eq 2

# draw the placed and the routed tile
tile-image: $(TILE_BUILD)/reports/tile_place.png
$(TILE_BUILD)/reports/tile_place.png: $(TILE_BUILD)/4_place.odb $(call content,flow/tile/image.tcl)
	QT_QPA_PLATFORM=offscreen TILE_IMAGE_STAGE=4_place $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/image.log flow/tile/image.tcl
$(TILE_BUILD)/reports/tile_route.png: $(TILE_BUILD)/6_final.odb $(call content,flow/tile/image.tcl)
	QT_QPA_PLATFORM=offscreen TILE_IMAGE_STAGE=6_final $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/image_route.log flow/tile/image.tcl

# write the views for the top level, one corner a session
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output and hide hold misses at the top.
# The abstract must equal the placed tile's, on which the top was placed.
TILE_VIEW_INPUTS := $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(call content,flow/tile/abstract.tcl) $(TILE_COMMON)
$(TILE_BUILD)/dpd_tile_SS.lib $(TILE_BUILD)/dpd_tile.lef &: $(TILE_VIEW_INPUTS) | $(TILE_PLACE_VIEWS)/dpd_tile.lef
	CORNERS=SS TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/abstract_SS.log flow/tile/abstract.tcl
	cmp $(TILE_BUILD)/dpd_tile.lef $(TILE_PLACE_VIEWS)/dpd_tile.lef || \
	  { echo "tile: the abstract of $(TILE_VIEW_STAGE) differs from the placed tile's" >&2; rm -f $(TILE_BUILD)/dpd_tile_SS.lib $(TILE_BUILD)/dpd_tile.lef; exit 1; }
$(TILE_BUILD)/dpd_tile_FF.lib: $(TILE_VIEW_INPUTS)
	CORNERS=FF TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/abstract_FF.log flow/tile/abstract.tcl
$(TILE_BUILD)/dpd_tile_TT.lib: $(TILE_VIEW_INPUTS)
	CORNERS=TT TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/abstract_TT.log flow/tile/abstract.tcl

# the placed tile's views, for the top's synthesis, floorplan and placement
# write_abstract_lef covers each occupied layer whole, and every layer and
# pin is there once the tile is placed: its abstract equals the routed
# tile's byte for byte (third layout), so the top need not wait for the
# tile's tree and routing. Their timing has ideal clocks, as placement's.
TILE_PLACE_INPUTS := $(TILE_BUILD)/4_place.odb $(call content,flow/tile/abstract.tcl) $(TILE_COMMON)
$(TILE_PLACE_VIEWS)/dpd_tile_SS.lib $(TILE_PLACE_VIEWS)/dpd_tile.lef &: $(TILE_PLACE_INPUTS)
	mkdir -p $(TILE_PLACE_VIEWS)
	CORNERS=SS TILE_VIEW_STAGE=4_place TILE_VIEW_DIR=$(TILE_PLACE_VIEWS) $(TILE_OPENROAD) \
	  -log $(TILE_BUILD)/logs/abstract_place_SS.log flow/tile/abstract.tcl
$(TILE_PLACE_VIEWS)/dpd_tile_FF.lib: $(TILE_PLACE_INPUTS)
	mkdir -p $(TILE_PLACE_VIEWS)
	CORNERS=FF TILE_VIEW_STAGE=4_place TILE_VIEW_DIR=$(TILE_PLACE_VIEWS) $(TILE_OPENROAD) \
	  -log $(TILE_BUILD)/logs/abstract_place_FF.log flow/tile/abstract.tcl

tile-clean:
	rm -rf $(TILE_BUILD)

# global placement with the checks that CI makes
# A constraint that matches nothing only warns in OpenSTA, so its warning
# fails the target here.
tile-global-check: $(TILE_BUILD)/4_2_global.odb $(call content,flow/tile/global_check.tcl) $(TILE_COMMON)
	mkdir -p $(TILE_BUILD)/reports
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_2_check.log flow/tile/global_check.tcl
	! grep -E "Warning:.*(not found|matches no|no .* matched)" $(TILE_BUILD)/logs/4_2_global.log $(TILE_BUILD)/logs/4_2_check.log

# hold the placed tile to the floorplan and scan targets
TILE_CHECK_DB ?= $(TILE_BUILD)/4_2_global.odb
tile-check-floorplan: $(TILE_CHECK_DB) $(call content,flow/tile/check_floorplan.tcl)
	TILE_CHECK_DB=$(TILE_CHECK_DB) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/check_floorplan.log flow/tile/check_floorplan.tcl
