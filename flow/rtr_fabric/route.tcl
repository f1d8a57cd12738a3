# Fabric routing

source flow/rtr_fabric/load.tcl
read_db $build/6_1_cts.odb
set_dont_use $dont_use_cells
set started [clock seconds]
set reports $build/reports

# Read the constraints against the built tree
set ::clock_tree_built 1
read_constraints constraints/rtr_fabric_flow.sdc
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]
set_fabric_routing_layers

# Route globally
puts "route: global routing"
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_2_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: after global routing"
report_worst_slack -max
report_worst_slack -min
source flow/rtr_fabric/port_windows.tcl
puts "route: windows after global routing: [window_text [windows global_routing]]"

# Repair with global route parasitics
# Slew is repaired to 15% inside the limit, because the extracted wires gave
# the root's scan enable branch up to 7% more slew than these estimates (run F3).
# The repair runs outside incremental global routing, whose usage count
# underflowed during the setup repair of two trials (F8: GRT-0228, usage
# 65535 on one edge), and the top is routed globally again from the repaired
# placement, which takes seconds.
puts "route: repairing design and timing"
repair_design -slew_margin 15
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $reports/6_2_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
global_connect
check_supplies
puts "route: after repair"
report_worst_slack -max
report_worst_slack -min
puts "route: windows after repair: [window_text [windows global_routing]]"

# Skip antenna repair
# The ASAP7 technology and cell LEFs carry no antenna rules, so there is
# nothing for repair_antennas to meet.
check_antennas

# Route in detail
puts "route: detailed routing"
detailed_route -output_drc $reports/6_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $reports/6_2_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/6_2_route_drc.rpt]]
}
puts "route: $markers DRC markers"

write_db $build/6_2_route.odb
puts "route: wrote $build/6_2_route.odb"
set report [open $reports/6_2_route_summary.txt w]
puts $report "DRC markers $markers after detailed routing"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
