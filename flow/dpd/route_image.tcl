# Top-level routing picture: the routed top with its signal layers, the
# tiles and SRAMs as outlines (runs/dpd_route.png comes from this script)

set out $::env(DPD_DIR)
read_db $out/6_final.odb
gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 900 $out/reports/6_final_route.png
puts "image: wrote $out/reports/6_final_route.png"
