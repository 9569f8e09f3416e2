# Tile placement

set build $::env(TILE_BUILD)
read_db $build/4_2_global.odb
source flow/common/platform.tcl
read_sdc constraints/tile_func.sdc

# keep the scan flops at their size, so fixed slice registers keep their sites
set_dont_use SDFH*

# estimate wires from the global placement
estimate_parasitics -placement

# repair slew, capacitance and fanout
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_last_gasp
detailed_placement
check_placement -verbose

# connect the supplies of the cells added here
global_connect

write_db $build/4_place.odb
