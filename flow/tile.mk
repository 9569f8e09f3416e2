# Rotation tile flow

TILE_BUILD ?= build/tile
TILE_THREADS ?= 8
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')

# floorplan
TILE_UTILIZATION ?= 0.60
TILE_ASPECT ?= 1.871

# flavours: LVT first for flops and clock buffers, RVT for the taps and the
# driver of the port constraints
TILE_VT ?= L R

TILE_OPENROAD = TILE_BUILD=$(TILE_BUILD) TILE_UTILIZATION=$(TILE_UTILIZATION) \
  TILE_ASPECT=$(TILE_ASPECT) VT_FLAVOURS="$(TILE_VT)" \
  openroad -no_init -no_splash -threads $(TILE_THREADS) -exit

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-check-slices tile-image tile-clean tile-global-check tile-check-floorplan

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/reports/4_place_timing_SS.txt $(TILE_BUILD)/reports/4_place_timing_FF.txt \
  tile-check-slices tile-image
tile-abstract: $(TILE_BUILD)/dpd_tile.lef $(TILE_BUILD)/dpd_tile_SS.lib $(TILE_BUILD)/dpd_tile_FF.lib \
  $(TILE_BUILD)/dpd_tile_TT.lib

$(TILE_BUILD)/1_synth.v: $(TILE_RTL) flow/common/synth.tcl
	mkdir -p $(TILE_BUILD)/logs
	TMPDIR=/tmp SYNTH_TOP=dpd_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_CLOCK_PS=1000 \
	  SYNTH_VT="$(firstword $(TILE_VT))" SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(TILE_BUILD)/reports \
	  yosys -q -c flow/common/synth.tcl -l $(TILE_BUILD)/logs/1_synth.log

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl flow/common/platform.tcl \
    flow/common/scan_swap.tcl constraints/tile_func.sdc
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/2_floorplan.log flow/tile/floorplan.tcl

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/2_floorplan.odb flow/tile/pdn.tcl
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/3_pdn.log flow/tile/pdn.tcl

$(TILE_BUILD)/4_1_slices.odb: $(TILE_BUILD)/3_pdn.odb flow/tile/slices.tcl
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_1_slices.log flow/tile/slices.tcl

$(TILE_BUILD)/4_2_global.odb: $(TILE_BUILD)/4_1_slices.odb flow/tile/global.tcl flow/common/scan_stitch.tcl \
    constraints/tile_func.sdc
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_2_global.log flow/tile/global.tcl

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/4_2_global.odb flow/tile/place.tcl constraints/tile_func.sdc
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_place.log flow/tile/place.tcl

# report timing one corner a session
$(TILE_BUILD)/reports/4_place_timing_%.txt: $(TILE_BUILD)/4_place.odb flow/tile/report.tcl constraints/tile_func.sdc
	CORNERS=$* TILE_REPORT_STAGE=4_place $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_place_report_$*.log flow/tile/report.tcl

# check the slice registers on their sites
tile-check-slices: $(TILE_BUILD)/4_place.odb
	TILE_CHECK_DB=$< $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/check_slices.log flow/tile/check_slices.tcl

# draw the placed tile
tile-image: $(TILE_BUILD)/reports/tile_place.png
$(TILE_BUILD)/reports/tile_place.png: $(TILE_BUILD)/4_place.odb flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/image.log flow/tile/image.tcl

# write the views for the top level, one corner a session
$(TILE_BUILD)/dpd_tile_SS.lib $(TILE_BUILD)/dpd_tile.lef &: $(TILE_BUILD)/4_place.odb flow/tile/abstract.tcl
	CORNERS=SS $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/abstract_SS.log flow/tile/abstract.tcl

$(TILE_BUILD)/dpd_tile_FF.lib: $(TILE_BUILD)/4_place.odb flow/tile/abstract.tcl
	CORNERS=FF $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/abstract_FF.log flow/tile/abstract.tcl

# The typical view serves sign-off's typical corner and power.
$(TILE_BUILD)/dpd_tile_TT.lib: $(TILE_BUILD)/4_place.odb flow/tile/abstract.tcl
	CORNERS=TT $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/abstract_TT.log flow/tile/abstract.tcl

tile-clean:
	rm -rf $(TILE_BUILD)

# global placement with the checks that CI makes
# A constraint that matches nothing only warns in OpenSTA, so its warning
# fails the target here.
tile-global-check: $(TILE_BUILD)/4_2_global.odb flow/tile/global_check.tcl constraints/tile_func.sdc
	mkdir -p $(TILE_BUILD)/reports
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_2_check.log flow/tile/global_check.tcl
	! grep -E "Warning:.*(not found|matches no|no .* matched)" $(TILE_BUILD)/logs/4_2_global.log $(TILE_BUILD)/logs/4_2_check.log

# hold the placed tile to the floorplan and scan targets
TILE_CHECK_DB ?= $(TILE_BUILD)/4_2_global.odb
tile-check-floorplan: $(TILE_CHECK_DB) flow/tile/check_floorplan.tcl
	TILE_CHECK_DB=$(TILE_CHECK_DB) $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/check_floorplan.log flow/tile/check_floorplan.tcl
