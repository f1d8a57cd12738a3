# Tile fill, checks and final layout

source flow/common/platform.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/stream.tcl
source flow/rtr_tile/settings.tcl
set_thread_count $::env(THREADS)
set started [clock seconds]

set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
read_db $::env(TILE_ROUTED_DB)
set block [ord::get_db_block]

# Rename nets that carry an instance's name
# insert_buffer numbers a buffer and its new net alike, and Verilog keeps
# nets and instances in one name space, so the netlist would not read back.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: renamed $renamed nets that carried an instance's name"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_constraints constraints/rtr_tile_flow.sdc
source flow/common/parasitics.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Fill the empty sites
# Each flavour's fillers are offered, as the kit's own flow does, so that a
# gap takes the implant of its neighbours.
set fillers {}
foreach vt {RVT LVT SLVT} {
  lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt]
}
puts "finish: filling"
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Check the taps
# Taps are staggered between neighbouring rows, so within one row they may
# stand up to twice the tap distance apart.
set micron [$block getDbUnitsPerMicron]
set rows_taps {}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  dict lappend rows_taps $y $x
  incr taps
}
set core [$block getCoreArea]
set widest 0.0
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {![dict exists $rows_taps $y]} {
    error "finish: row [$row getName] has no tap"
  }
  set xs [list [$core xMin] {*}[lsort -integer [dict get $rows_taps $y]] [$core xMax]]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set widest [expr {max($widest, double($right - $left) / $micron)}]
  }
}
puts [format "finish: %d taps, widest gap %.1f um" $taps $widest]
if {$widest > 2 * $tap_distance} {
  error "finish: a gap of $widest um between taps exceeds twice the tap distance"
}

# Check the routing again with the fill in place
# Run bare, the checker also marks false violations at the edges of its own
# tiles, so this count is an upper bound. The router's own count and
# sign-off's routing check are the ones to close on.
puts "finish: checking DRC"
drt::check_drc -output_file $reports/6_final_drc.rpt
set markers [regexp -all -line {^violation type} [exec cat $reports/6_final_drc.rpt]]
puts "finish: $markers DRC markers"

# Save the final database and DEF
write_db $build/6_final.odb
write_def $build/6_final.def
puts "finish: wrote $build/6_final.odb and $build/6_final.def"

# Stream the GDS with the cells merged
set cell_gds {}
foreach vt {RVT LVT SLVT} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds
}
stream_gds $build rtr_tile [list $tech_lef {*}$cell_lefs] $cell_gds

# Time the final layout with extracted parasitics
# The SPEF is read back for each corner, since the extractor annotates only
# the first corner of a session. Read so, the figures follow sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_clock_skew -setup > $reports/6_final_skew.txt
report_wire_length -summary > $reports/6_final_wires.txt

# Summarize the stage
set cells 0
set fill 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    CORE_SPACER { incr fill; continue }
    CORE_WELLTAP { }
    default { incr cells }
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set insertion {}
foreach corner {SS FF} {
  lappend insertion [format "%s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
set summary [open $reports/6_final_summary.txt w]
puts $summary [format "cells %d and %d fillers, utilization %.1f%% (cells and taps over the core)" $cells $fill [expr {100 * $area / $core_area}]]
puts $summary [format "SS setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [sta::worst_slack -corner SS -max] [sta::total_negative_slack -corner SS -max] [sta::worst_slack -corner SS -min]]
puts $summary [format "FF hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner FF -min] [sta::total_negative_slack -corner FF -min]]
puts $summary "mean clock insertion [join $insertion {, }]"
puts $summary "checker markers $markers with fill (upper bound, see 6_2_route_summary.txt for the router's count), parasitics extracted"
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/6_final_summary.txt]
