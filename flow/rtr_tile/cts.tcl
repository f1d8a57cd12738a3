# Tile clock tree

source flow/common/platform.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/rtr_tile/settings.tcl
set_thread_count $::env(THREADS)
set started [clock seconds]

set build $::env(TILE_BUILD)
file mkdir $build/reports
read_db $::env(TILE_PLACED_DB)
set_dont_use $dont_use_cells

# Read the constraints and wire models
read_constraints constraints/rtr_tile_flow.sdc
source flow/common/parasitics.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Clone the clock gates next to their registers
source flow/rtr_tile/clone_gates.tcl
clone_clock_gates $gate_clone_limit $gate_clone_master
detailed_placement
estimate_parasitics -placement

# Build the tree from the clk pin
# The tree takes LVT buffers like the flops. Clock wires are estimated on M5
# (set_wire_rc in the common parasitics), not at the kit's 51 ohm/um. Only
# clk is built, so each gate clone drives its registers straight. The gates
# are sinks of their own clusters, which keeps them apart from the ungated
# registers' leaves.
set clock_buffers [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
puts "cts: building the tree"
repair_clock_inverters
lassign $clock_sink_cluster sink_size sink_diameter
lassign $clock_gate_cluster gate_size gate_diameter
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -clk_nets clk \
  -sink_clustering_enable -sink_clustering_size $sink_size -sink_clustering_max_diameter $sink_diameter \
  -macro_clustering_size $gate_size -macro_clustering_max_diameter $gate_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
puts "cts: after the tree"
report_worst_slack -max
report_worst_slack -min

# Read the constraints again against the built tree
# The port budgets count from the mean register arrival, which only exists
# once the tree does, so the SDC is read a second time.
set ::clock_tree_built 1
read_constraints constraints/rtr_tile_flow.sdc
check_constraints $build
estimate_parasitics -placement

# Repair setup at SS, then hold at SS and FF
# Hold is repaired with a margin because the tile's hold reads 4 to 6 ps
# worse in flat timing across the fabric than alone.
set hold_margin 5
puts "cts: repairing setup"
repair_timing -setup -repair_tns 100
puts "cts: repairing hold with $hold_margin ps margin"
repair_timing -hold -hold_margin $hold_margin

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree
set reports $build/reports
report_cts -out_file $reports/6_1_cts_tree.txt
report_clock_skew -setup > $reports/6_1_cts_skew.txt
report_clock_skew -hold >> $reports/6_1_cts_skew.txt
foreach corner {SS FF} {
  report_clock_latency -clocks clk -scenes $corner >> $reports/6_1_cts_skew.txt
}
puts [exec cat $reports/6_1_cts_tree.txt $reports/6_1_cts_skew.txt]
set insertion {}
foreach corner {SS FF} {
  lappend insertion [format "%s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
puts "cts: mean insertion delay [join $insertion {, }]"

# Check supplies of the new cells
global_connect
check_supplies

# Summarize the stage
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set summary [open $reports/6_1_cts_summary.txt w]
puts $summary [format "cells %d, utilization %.1f%% (cells and taps over the core)" $cells [expr {100 * $area / $core_area}]]
puts $summary [format "SS setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [sta::worst_slack -corner SS -max] [sta::total_negative_slack -corner SS -max] [sta::worst_slack -corner SS -min]]
puts $summary [format "FF hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner FF -min] [sta::total_negative_slack -corner FF -min]]
puts $summary "mean clock insertion [join $insertion {, }]"
puts $summary "DRC not applicable before routing, parasitics estimated from placement"
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/6_1_cts_summary.txt]

write_db $build/6_1_cts.odb
puts "cts: wrote $build/6_1_cts.odb"
