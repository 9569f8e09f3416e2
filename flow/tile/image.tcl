# Tile placement picture

set build $::env(TILE_BUILD)
read_db $build/4_place.odb
save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Rows/asap7sc7p5t false} \
  $build/reports/tile_place.png
