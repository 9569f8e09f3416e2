# Tile detailed routing

set build $::env(TILE_BUILD)
read_db $build/5_1_grt.odb
source flow/common/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/tile_func.sdc
set_routing_layers -signal M2-M5 -clock M4-M5

# route in detail
detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $build/5_route.odb
