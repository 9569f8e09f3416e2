# Top-level power grid, bumps and pins

source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
read_db $out/2_floorplan.odb
source flow/common/platform.tcl
set block [ord::get_db_block]

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid up to the M8/M9 mesh
# M6 and M7 are shared with the signals that cross the tiles, so their
# straps are sparse; M8 and M9 carry only supply and are half covered.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs stand half a pitch from the notch's west edge: at an offset of
# 0.3 um a VSS strap ran along that edge, and its via pads shorted the M4
# input pins that end there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
# pdngen widens a core grid by half its widest followpin to the north and
# south and trims no shape on the pin layer, so the M9 straps began 9 nm
# below the die. Extended to the boundary, they end on the die's edges.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0 -extend_to_boundary

# connect the layers
# V6 and V8 arrays at pdngen's default pitch break the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# join the tiles' M5 supply pins to the M6 straps above them
define_pdn_grid -name tiles -macro -cells dpd_tile -voltage_domains CORE \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M5 M6}

# carry each SRAM's current from the middle of its pins to the M8 straps
# The drop analysis joins each M4 pin's share of an SRAM's current at the
# pin's middle, the macro's centre line. With the core's 0.12 um M5 straps
# 5.4 um apart and M6 only every 10.8 um, a bank's 11 mA ran along thin M4
# and M5 and read 22 to 35 mV. Each SRAM gets a wide M5 pair astride its
# centre line, M6 pairs at 4.32 um across it, and an M7 pair up to M8.
# The grid's halo is the placement keep-out: with the banks' grid at 2 um
# and their keep-out at 1 um, the rows between had cells but no core strap,
# and the VDD rail at y = 146.07 um ran 26.7 um under banks 1 and 3 with no
# via. Sign-off read the third layout's worst drop there, 12.6 mV (2.0017%).
foreach {grid master width halo_x halo_y} [list banks fakeregfile_64x64 8.36 $bank_halo_x $bank_halo_y \
    buffers fakeram_256x128 16.72 $sram_halo $sram_halo] {
  define_pdn_grid -name $grid -macro -cells $master -orient {R0 R180 MX MY} -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  set middle [expr {$width / 2}]
  add_pdn_stripe -grid $grid -layer M5 -width 0.408 -spacing 0.096 -pitch $width \
    -offset [expr {$middle - 0.048 - 0.408}] -number_of_straps 1 -starts_with POWER
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6 -starts_with POWER
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch $width \
    -offset [expr {$middle - 0.272 - 0.544}] -number_of_straps 1 -starts_with POWER
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

# check that every supply pin reaches the grid
# The platform gives M8 and M9 no resistance, which stops the check, so the
# extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
check_power_grid -net VDD
check_power_grid -net VSS

# place pins clear of the grid
source flow/dpd/pins.tcl

# write the bump sources
source flow/dpd/bumps.tcl

write_db $out/3_pdn.odb
puts "pdn: wrote $out/3_pdn.odb"
