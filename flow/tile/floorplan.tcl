# Tile floorplan

set build $::env(TILE_BUILD)
source flow/common/platform.tcl

# read the synthesized netlist
read_verilog $build/1_synth.v
link_design dpd_tile
read_sdc constraints/tile_func.sdc

# swap the flops for scan flops before sizing the outline
source flow/common/scan_swap.tcl

# size the outline from the cell area with scan
# The core holds the cells at 60% utilization with the portrait aspect of
# the first estimate (62 x 116 um). Width snaps to 0.432 um, a whole number
# of sites and of M5 tracks, and height to two rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization $::env(TILE_UTILIZATION)
set aspect $::env(TILE_ASPECT)
set margin 1.08
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / ($die_width - 2 * $margin) / 0.54) * 0.54}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
puts [format "floorplan: cell area %.1f um2 with scan, die %.3f x %.3f um" $cell_area $die_width $die_height]

# make the routing tracks
source $platform_dir/openRoad/make_tracks.tcl

# place the well taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# record the outline
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_utilization %.3f" [expr {$cell_area / (($die_width - 2 * $margin) * $core_height)}]]
close $report

write_db $build/2_floorplan.odb
