# Tile hold repair on the routed database

set build $::env(TILE_BUILD)
read_db $build/5_route.odb
source flow/common/platform.tcl
source flow/common/eco_hold.tcl
set ::clock_tree_built 1
read_sdc constraints/tile_func.sdc
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use SDFH*
set_global_routing_layer_adjustment M2-M5 0.5

# repair with the margin that flat timing takes inside a block
eco_hold 15 $build/reports/5_3_eco_drc.rpt
write_db $build/5_3_eco.odb
