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

# Keep the routing out of the gap inside each M4 strap pair
# The one track between a band's VDD and VSS straps passes the M3 to M4 via
# pads of the grid. F14's first build put the clock trunk's branch to the root
# on it, where its double spacing sent it down to M2 sixty times, and the root
# came 64 ps late. The blockages are taken out again before the final layout.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m4 && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set widest_gap [ord::microns_to_dbu 0.3]
set gaps 0
foreach lower $straps {
  lassign $lower low_left low_bottom low_right low_top
  foreach upper $straps {
    lassign $upper up_left up_bottom up_right up_top
    set left [expr {max($low_left, $up_left)}]
    set right [expr {min($low_right, $up_right)}]
    set gap [expr {$up_bottom - $low_top}]
    if {$gap > 0 && $gap <= $widest_gap && $right > $left} {
      odb::dbObstruction_create $block $m4 $left $low_top $right $up_bottom
      incr gaps
    }
  }
}
puts "route: blocked M4 in $gaps gaps between strap pairs"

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

# Fill with decaps ahead of detailed routing
insert_decaps [ord::get_db_block] $decap_hot $decap_share $reports/6_2_decaps.txt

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
