# Tile views for the top level

set build $::env(TILE_BUILD)
read_db $build/4_place.odb
source flow/common/platform.tcl
set corner [lindex $corners 0]

# read the constraints without the port drivers
# write_timing_model would count the clock port's driver into every arc.
set ::timing_model 1
read_sdc constraints/tile_func.sdc
estimate_parasitics -placement

# write the timing view of this session's corner
write_timing_model -scene $corner -library_name dpd_tile_$corner -cell_name dpd_tile $build/dpd_tile_$corner.lib

# write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/dpd_tile.lef
}
