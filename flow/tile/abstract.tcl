# Tile views for the top level

set build $::env(TILE_BUILD)
set views [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : $build}]
set stage [expr {[info exists ::env(TILE_VIEW_STAGE)] ? $::env(TILE_VIEW_STAGE) : "6_final"}]
read_db $build/$stage.odb
source flow/common/platform.tcl
set corner [lindex $corners 0]

# read the constraints without the port drivers
# write_timing_model would count the clock port's driver into every arc.
set ::timing_model 1
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_sdc constraints/tile_func.sdc

# extract the routed tile, or estimate the placed one
if {$stage eq "6_final"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# write the timing view of this session's corner
write_timing_model -scene $corner -library_name dpd_tile_$corner -cell_name dpd_tile $views/dpd_tile_$corner.lib

# write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dpd_tile.lef
}
