# Tile routing

source flow/common/platform.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/decap.tcl
source flow/rtr_tile/settings.tcl
set_thread_count $::env(THREADS)
set started [clock seconds]

set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/6_1_cts.odb
set_dont_use $dont_use_cells

# Read the constraints against the built tree
set ::clock_tree_built 1
read_constraints constraints/rtr_tile_flow.sdc
source flow/common/parasitics.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Reserve routing resources
# M2 gives up half its tracks, since every M1 cell pin is reached through it
# and the followpin rails already sit on it. M3 carries the second hop out of
# the pins and keeps a third in reserve. M4 to M6 lose only a fifth, because
# the crossbar needs their long tracks and the grid's straps are already
# counted as blockages.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20

# Route globally
puts "route: global routing"
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_2_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: after global routing"
report_worst_slack -max
report_worst_slack -min

# Repair with global route parasitics
# Nets that detailed placement moves are routed again incrementally.
puts "route: repairing design and timing"
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_2_congestion_repair.rpt
estimate_parasitics -global_routing
global_connect
check_supplies
puts "route: after repair"
report_worst_slack -max
report_worst_slack -min

# Skip antenna repair
# The ASAP7 technology and cell LEFs carry no antenna rules, so there is
# nothing for repair_antennas to meet.
check_antennas

# Fill with decaps ahead of detailed routing
insert_decaps [ord::get_db_block] $decap_hot $decap_share $reports/6_2_decaps.txt

# Route in detail
puts "route: detailed routing"
detailed_route -output_drc $reports/6_2_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $reports/6_2_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/6_2_route_drc.rpt]]
}
puts "route: $markers DRC markers"

# Save before extraction
# extract_parasitics drops the router's patches, so the database is written
# first.
write_db $build/6_2_route.odb
puts "route: wrote $build/6_2_route.odb"

# Time the routed tile with extracted parasitics
# The SPEF is read back for each corner, since the extractor annotates only
# the first corner and the global route estimates would stay in use.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_2_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_2_route.spef
}
report_wire_length -summary > $reports/6_2_route_wires.txt

# Summarize the stage
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set summary [open $reports/6_2_route_summary.txt w]
puts $summary [format "cells %d, utilization %.1f%% (cells and taps over the core)" $cells [expr {100 * $area / $core_area}]]
puts $summary [format "SS setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [sta::worst_slack -corner SS -max] [sta::total_negative_slack -corner SS -max] [sta::worst_slack -corner SS -min]]
puts $summary [format "FF hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner FF -min] [sta::total_negative_slack -corner FF -min]]
puts $summary "DRC markers $markers after detailed routing, parasitics extracted"
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/6_2_route_summary.txt]
