# Fabric views and timing setup

source flow/common/platform.tcl
source flow/rtr_fabric/settings.tcl
source flow/common/checks.tcl
source flow/common/decap.tcl

set build $::env(FABRIC_BUILD)
set tile_views $::env(TILE_ABSTRACT)
file mkdir $build/reports
set_thread_count $::env(THREADS)

# Silence known Liberty warnings
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# Read the timing views
# SS (0.63 V, 100 C) is the setup corner, and FF (0.77 V, 25 C) joins it for
# hold. The tile enters by the view written at each corner.
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [liberty_files $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $tile_views/rtr_tile_$corner.lib
}

# Set the routing layers and their reserve
# The root column is as dense as a tile, so M2 and M3 keep the tile's
# reserve. Above the tiles only M7 is free, and the channels carry the mesh
# links straight across, so M4 to M7 lose only a fifth.
proc set_fabric_routing_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
}
