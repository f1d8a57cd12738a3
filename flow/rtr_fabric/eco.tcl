# Fabric repair on extracted parasitics

source flow/rtr_fabric/load.tcl
read_db $build/6_2_route.odb

# Take the decaps out, so that the repairs find the empty sites
remove_fillers
set_dont_use $dont_use_cells
set started [clock seconds]
set reports $build/reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/rtr_fabric_flow.sdc
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]
set_fabric_routing_layers

# Extract the routed layout
# The route stage repairs on global routing's estimates, and on F9 the
# routed clock came out 37 ps sooner at the root's registers and 11 to 33 ps
# sooner at the tiles' clk pins, the east columns most. That left 320 hold
# misses at FF on the west tiles' cluster and scan inputs (up to 16.1 ps), a
# 7.3 ps setup miss from a tile into a root clock gate's enable, and 30 root
# scan enable pins over the slew limit. Repairs here see the routed clock.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_3_eco_input.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_3_eco_input.spef
}
puts "eco: before the repairs"
report_worst_slack -max
report_worst_slack -min
source flow/rtr_fabric/clock_arrivals.tcl
set arrivals_before [clock_arrivals]

# Balance the routed clock before the repairs
# The tree stage sets the root's tap on placement estimates, and the routed
# clock then put the root 0.8 ps after the tiles at FF on F11 and 8.7 ps after
# them on the release run's F12 (flat timing), whose hold repair at the top
# then counted from a late reference and left flat hold 4.5 ps short. The
# routed trunk also reached the east tiles 15 to 22 ps before the west ones
# (F11). Threshold swaps of the trunk's buffers keep every wire, and the
# repairs below then count from a balanced reference.
set insertion [read_tile_insertion]
set balance_swaps [balance_clock $insertion]
set arrivals_balanced [clock_arrivals]

# Widen the margins by the root's remaining offset
# The repairs count from the root and flat timing from the tiles, so a root
# still late at FF after the swaps takes that much from flat hold on the
# cluster and root port inputs, and a root early at SS that much from flat
# setup there. Hold is repaired to 5 ps plus the first, and a hold buffer
# goes in only where setup keeps the second. The cluster input plan reads the
# same offsets.
set offsets [root_offsets [unit_arrivals $insertion]]
set hold_margin [expr {5.0 + max(0.0, [dict get $offsets FF])}]
set hold_setup_margin [expr {max(0.0, -[dict get $offsets SS])}]
set offsets_file [open $reports/6_3_eco_offsets.txt w]
puts $offsets_file [format "root offset SS %.1f ps, FF %.1f ps" [dict get $offsets SS] [dict get $offsets FF]]
close $offsets_file
puts [format "eco: hold margin %.1f ps, setup kept by hold buffers %.1f ps" $hold_margin $hold_setup_margin]

# Record every cell's master, place and nets
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] {*}[$inst getLocation] $nets
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Open incremental global routing before any repair
# On a routed database repair_timing sets the parasitics source to detailed
# routing, and its setup repair then registers the global router's callbacks
# without building the router. The first threshold swap then marked its nets
# dirty in an empty net map (SIGSEGV in GlobalRouter::addDirtyNet under
# dbInst::swapMaster, F14t, and again on F15's routed database). Starting the
# incremental routing here builds the router first.
global_route -start_incremental

# Repair slew
repair_design -slew_margin 15

# Estimate the changed nets on incremental global routes
# repair_timing picks this source only while every net has wires, which a
# buffer from the slew repair ends, so it is set here for both repairs. Every
# net that a repair leaves alone keeps its extracted parasitics, the clock
# too.
est::set_parasitics_src detailed_routing

# Hold the cluster inputs for the setup repair
# The cluster input plan after this stage trades their setup at SS against
# their hold at FF, so their cells are left to it.
set held {}
set seen {}
set front {}
foreach port [get_ports {cluster*_rx_valid cluster*_rx_vn cluster*_rx_data[*] cluster*_rx_side[*] cluster*_tx_credit}] {
  lappend front [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} continue
      lappend held [sta::find_instance [$inst getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set front $next
}
puts "eco: [llength $held] cells held on the cluster inputs"

# Repair setup, then hold
# The 15 ps setup margin covers the second routing below, which took 6.6 ps
# from the root's merge gate enables and 12.3 ps from the result skid's gate
# enable on F15. The setup repair only sizes and swaps cells: buffering needs
# global routes of the unchanged nets, which this database lacks (RSZ-0074),
# and removing a buffer merges two nets, which the incremental router cannot
# do here (GRT-0703). The hold margin covers the second routing too.
set_dont_touch $held
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
unset_dont_touch $held

# Repair the cluster inputs' hold beyond the views' reading
# At the cluster ports the tile's views read hold at FF 6 to 7 ps better
# than flat timing (make view-difference: 6.1 ps on F17, 7.1 ps on F21), and
# flat timing of F21 missed hold in shift there by 0.9 ps. Their minimum
# input delay is lowered by the allowance for this repair only, and the
# cluster input plan keeps the same allowance.
set cluster_hold_allowance $::env(FABRIC_CLUSTER_HOLD_ALLOWANCE)
puts [format "eco: cluster input hold allowance %.1f ps" $cluster_hold_allowance]
set_input_delay {*}$outside -min [expr {-$cluster_hold_allowance}] $cluster_inputs
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_input_delay {*}$outside -min 0 $cluster_inputs
puts "eco: after the repairs"
report_worst_slack -max
report_worst_slack -min

# Find the new, resized and moved cells
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $before $name] ne [cell_state $inst]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells changed, $added of them new"

# Legalize with the unchanged cells locked
# Only the changed cells may move, so that the rest of the placement holds.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Close the incremental routing
global_route -end_incremental

# Remove every wire and route again
# The guides stored with this database miss some pins (EST-0026 on ten nets
# when they are read back), so the top is routed again from its placement
# with the route stage's settings, as the trim stage does. The hold buffers
# come in whole steps of about 11 ps at FF and 19 ps at SS, so a port short
# by a little more than one step gets two; the cluster input plan and the
# trim stage after this one take out those that its single-corner reports
# show to be spare (F10, with this stage last: 28 west cluster inputs 3.6 ps
# short of setup at SS with 15 to 21 ps of hold at FF). The clock nets are
# routed again too, from global routes of a placement that differs only by
# the repairs; the final stage's summary gives the clock's arrivals to
# compare with those above.
source flow/common/routing.tcl
set cleared [remove_signal_wires]
puts "eco: removed the wires of $cleared nets"
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_3_eco_congestion.rpt -verbose
insert_decaps $block $decap_hot $decap_share $reports/6_3_eco_decaps.txt
check_supplies
detailed_route -output_drc $reports/6_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $reports/6_3_eco_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/6_3_eco_drc.rpt]]
}

write_db $build/6_3_eco.odb
set summary [open $reports/6_3_eco_summary.txt w]
puts $summary "cells changed [llength $changed], $added of them new; all $cleared signal nets routed again"
puts $summary "clock arrivals as routed: $arrivals_before"
puts $summary "clock balance swaps: [expr {[llength $balance_swaps] ? $balance_swaps : {none}}]"
puts $summary "clock arrivals after the swaps: $arrivals_balanced"
puts $summary [format "hold margin %.1f ps, setup kept by hold buffers %.1f ps" $hold_margin $hold_setup_margin]
puts $summary [format "cluster input hold allowance %.1f ps" $cluster_hold_allowance]
puts $summary "DRC markers $markers after detailed routing"
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/6_3_eco_summary.txt]
puts "eco: wrote $build/6_3_eco.odb"
