# Tile layout pictures

set build $::env(TILE_BUILD)
read_db $build/$::env(TILE_STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $micron - 2}] [expr {[$die yMin] / $micron - 2}] \
  [expr {[$die xMax] / $micron + 2}] [expr {[$die yMax] / $micron + 2}]]

# Show cells and pins without the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name spare_* -highlight 0
save_image -area $area -width 1600 $build/reports/$::env(TILE_STAGE)_cells.png
puts "picture: wrote $build/reports/$::env(TILE_STAGE)_cells.png"

# Show the power grid over the cells
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
save_image -area $area -width 1600 $build/reports/$::env(TILE_STAGE)_grid.png
puts "picture: wrote $build/reports/$::env(TILE_STAGE)_grid.png"

exit
