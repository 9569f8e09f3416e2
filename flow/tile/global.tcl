# Tile global placement

set build $::env(TILE_BUILD)
read_db $build/4_1_slices.odb
source flow/common/platform.tcl
read_sdc constraints/tile_func.sdc
set density 0.70

# drop the synthesis buffers, which repair sizes anew
remove_buffers

# place without the pins to find where the logic lies
global_placement -skip_io -density $density

# stitch the scan chain by location
source flow/common/scan_stitch.tcl

# place the pins by interface
# The bank, the hub and the scheduler face the north edge over the bank
# row, so the operation, operand, bank, direction and configuration pins
# are all there, with clk in the middle. The configuration pins join them
# because the pre-scale registers they feed stand at the north end of the
# pipelines, and the south edge is left to scan. The link to the next tile
# leaves on the east edge and arrives on the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [get_ports {op_* x_ext_* fac_* dir_* cfg_* rst_n}] -region top:*
set_io_pin_constraint -pin_names [get_ports x_link_in_*] -region left:*
set_io_pin_constraint -pin_names [get_ports x_link_out_*] -region right:*
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:*

# keep the M5 pins off the supply straps, which run to both edges
set exclusions {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M5"} continue
      set from [expr {double([$box xMin]) / $dbu - 0.05}]
      set to [expr {double([$box xMax]) / $dbu + 0.05}]
      lappend exclusions -exclude top:$from-$to -exclude bottom:$from-$to
    }
  }
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks {*}$exclusions

# buffer the ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# keep the scan flops at their size, so fixed slice registers keep their sites
set_dont_use SDFH*

# place for timing
global_placement -timing_driven -routability_driven -density $density
# connect the supplies of the cells added here
global_connect

write_db $build/4_2_global.odb
