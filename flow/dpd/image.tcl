# Top-level placement picture

set out $::env(DPD_DIR)
set stage $::env(DPD_REPORT_STAGE)
read_db $out/$stage.odb

# show macros and the density of the cells, which are too small to draw
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 900 $out/reports/$stage.png
puts "image: wrote $out/reports/$stage.png"
