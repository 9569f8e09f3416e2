# Tile fill and final database

set build $::env(TILE_BUILD)
read_db $build/5_route.odb

# fill the rows
# Only fillers, which draw nothing but the rails: decap cells placed after
# routing can break spacing to the wires. Each flavour's rows take that
# flavour's fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# write the final database before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
