# Tile placement and repair

source flow/common/platform.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/rtr_tile/settings.tcl
set_thread_count 8

set build $::env(TILE_BUILD)
read_db $build/4_scan.odb
set_dont_use $dont_use_cells

# Read the constraints and wire models
read_constraints constraints/rtr_tile_flow.sdc
source flow/common/parasitics.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Limit fanout for repair
# Without a limit, repair_design drives scan_en and other wide nets through
# chains of buffers that each split off a few loads, 15 deep on scan_en.
set_max_fanout $max_fanout [current_design]

# Place the spare cells first
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
lassign $spare_grid columns rows
set groups {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend groups [format g%d%d $row $column] \
      [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / $micron}] \
      [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / $micron}]
  }
}
place_spares $block $groups $spare_flavour

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $placement_density

# Stitch the scan chains by placement
source flow/rtr_tile/stitch.tcl
check_constraints $build

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
estimate_parasitics -placement
puts "place: after legalization"
report_worst_slack -max
report_tns

# Repair setup
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Write the legal placement for the mirroring session
# optimize_mirroring run here, after repair in the same session, flipped one
# register differently from run to run: of nine runs from one 4_scan.odb,
# four mirrored 10,348 cells and five 10,349, and the one register changed
# routing and timing downstream. From this database read back it flipped the same
# 10,348 cells in eight sessions at 1 and 8 threads, so flow/rtr_tile/mirror.tcl
# does it in a session of its own.
write_db $build/5_place_legal.odb
puts "place: wrote $build/5_place_legal.odb"
