# Fabric fill, checks and final layout

source flow/rtr_fabric/load.tcl
source flow/common/stream.tcl
read_db $build/6_4_trim.odb
set started [clock seconds]
set reports $build/reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/rtr_fabric_flow.sdc
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]

# Fill the empty sites
set fillers {}
foreach vt {RVT LVT SLVT} {
  lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt]
}
puts "finish: filling"
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Save the final database and DEF
write_db $build/6_final.odb
write_def $build/6_final.def
puts "finish: wrote $build/6_final.odb and $build/6_final.def"

# Stream the GDS with the cells and the tile merged
set gds_files {}
foreach vt {RVT LVT SLVT} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds
}
lappend gds_files $::env(TILE_GDS)
stream_gds $build rtr_fabric [list $tech_lef {*}$cell_lefs $tile_views/rtr_tile.lef] $gds_files

# Check that the tile's layout is in the GDS
set checker {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tile = layout.cell("rtr_tile")
print(0 if tile is None or tile.is_empty() else layout.top_cell().dbbox().area(), sum(1 for inst in layout.top_cell().each_inst() if inst.cell.name == "rtr_tile"))
}
lassign [exec $::env(PYTHON_EXE) -c $checker $build/6_final.gds] area copies
if {$area == 0 || $copies != 8} {
  error "finish: $build/6_final.gds holds $copies placed copies of a non-empty rtr_tile, expected 8"
}
puts "finish: the GDS places rtr_tile 8 times"

# Time the final layout with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

# Summarize the stage
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER"} { incr fill } else { incr cells }
}
set summary [open $reports/6_final_summary.txt w]
puts $summary "cells $cells of the top's own and $fill fillers"
puts $summary [format "SS setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [sta::worst_slack -corner SS -max] [sta::total_negative_slack -corner SS -max] [sta::worst_slack -corner SS -min]]
puts $summary [format "FF hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner FF -min] [sta::total_negative_slack -corner FF -min]]
source flow/rtr_fabric/clock_arrivals.tcl
puts $summary "clock arrivals: [clock_arrivals]"
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/6_final_summary.txt]
