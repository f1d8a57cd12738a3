# Cluster input ECO on the routed top

source flow/rtr_fabric/load.tcl
read_db $::env(TRIM_SOURCE)

# Take the decaps out, so that repair and legalization find the empty sites
# Without removals the placement stays, and the same fill of the same gaps
# puts back the decaps that the routing was made with.
remove_fillers
set started [clock seconds]
set reports $build/reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/rtr_fabric_flow.sdc
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]
set_fabric_routing_layers

# Read the plan and apply its swaps
# Each name must be a buffer of the top's own.
source $::env(TRIM_EDITS)
set touched {}
foreach name $window_removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    error "trim: $name is not a buffer of the top"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}

# Remove the buffers
# An empty list would make remove_buffers strip every buffer of the top, the
# clock tree too, and swaps alone keep every wire.
if {[llength $window_removals] == 0} {
  insert_decaps $block $decap_hot $decap_share $reports/6_4_trim_decaps.txt
  write_db $::env(TRIM_TARGET)
  set summary [open $reports/6_4_trim_summary.txt w]
  puts $summary "hold buffers removed 0, threshold swaps only, routing kept"
  puts $summary "run time [expr {[clock seconds] - $started}] s"
  close $summary
  puts [exec cat $reports/6_4_trim_summary.txt]
  puts "trim: wrote $::env(TRIM_TARGET)"
  exit
}
remove_buffers {*}$window_removals
set left 0
foreach name $window_removals {
  if {[$block findInst $name] ne "NULL"} { incr left }
}
if {$left} {
  error "trim: $left of the listed buffers are still in place"
}
puts "trim: removed [llength $window_removals] hold buffers, [dict size $touched] nets touched"

# Remove every signal wire
# Incremental global routing stops on this database (GRT-0703, a pin without
# a segment of the old routing), so the top is routed again from its
# unchanged placement, with the route stage's settings.
source flow/common/routing.tcl
set cleared [remove_signal_wires]
puts "trim: removed the wires of $cleared nets"

# Route again
# The new global routes differ from the route stage's, and once extracted
# they gave 33 of the root's scan enable pins 385 ps of slew against 320
# (F7), so slew is repaired on them as in the route stage, and the repaired
# placement routed globally again.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_4_trim_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design -slew_margin 15
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $reports/6_4_trim_congestion_repair.rpt -verbose
insert_decaps $block $decap_hot $decap_share $reports/6_4_trim_decaps.txt
check_supplies
detailed_route -output_drc $reports/6_4_trim_drc.rpt -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $reports/6_4_trim_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/6_4_trim_drc.rpt]]
}

write_db $::env(TRIM_TARGET)
set summary [open $reports/6_4_trim_summary.txt w]
puts $summary "hold buffers removed [llength $window_removals], nets touched [dict size $touched], all $cleared signal nets routed again"
puts $summary "DRC markers $markers after detailed routing"
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/6_4_trim_summary.txt]
puts "trim: wrote $::env(TRIM_TARGET)"
