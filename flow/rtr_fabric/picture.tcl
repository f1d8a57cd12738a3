# Fabric placement picture

set build $::env(FABRIC_BUILD)
read_db $build/5_place.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Draw the cells and the tiles without wires or pin markers, spares highlighted
set picture [file normalize $build/reports/placement.png]
gui::set_display_controls {Layers/*} visible false
gui::set_display_controls {Nets/*} visible false
gui::set_display_controls {Instances/*} visible true
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/Pins} visible false
select -type Inst -name spare_* -highlight 0
save_image -area $area -width 2400 $picture
puts "picture: wrote $picture"

exit
