# Tile layout picture

set build $::env(TILE_BUILD)
set stage [expr {[info exists ::env(TILE_IMAGE_STAGE)] ? $::env(TILE_IMAGE_STAGE) : "4_place"}]
set name [dict get {4_place tile_place 6_final tile_route} $stage]
read_db $build/$stage.odb
save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Rows/asap7sc7p5t false} \
  $build/reports/$name.png
