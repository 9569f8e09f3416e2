# Scan shift and reset checks

TILE_NETLIST ?= build/tile/6_final.v
DPD_NETLIST ?= build/dpd/6_final.v

.PHONY: scan-shift-tile scan-shift-dpd reset-x

# shift every chain of the tile and of the top level
scan-shift-tile:
	python3 tests/scan/scan_check.py tile --tile-netlist $(TILE_NETLIST)

scan-shift-dpd:
	python3 tests/scan/scan_check.py dpd --tile-netlist $(TILE_NETLIST) --dpd-netlist $(DPD_NETLIST)

# four-state RTL run from reset
reset-x:
	python3 tests/reset/reset_check.py
