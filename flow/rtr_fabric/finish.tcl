# Fabric fill, checks and final layout

source flow/rtr_fabric/load.tcl
source flow/common/stream.tcl
source flow/rtr_fabric/clock_arrivals.tcl
read_db $build/6_5_flat.odb
set started [clock seconds]
set reports $build/reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/rtr_fabric_flow.sdc
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]

# Take out the route stage's M4 blockages
set m4 [[ord::get_db_tech] findLayer M4]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m4} {
    odb::dbObstruction_destroy $obstruction
  }
}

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

# Mend the last slew misses by threshold swaps
# Every repair of slew runs before a routing, and the last routing can still
# lengthen a wire past the limit: on F13 one INVx1 of the root drove a tile's
# input at 329.7 ps against 320 after the trim stage's routing. A cell's
# SLVT twin has the same layout and a stronger drive, so the driver of each
# pin over the limit is swapped to it, with no new routing; a miss that is
# left stays in the electrical report.
proc slew_drivers {} {
  global reports
  report_check_types -max_slew -violators > $reports/6_final_slew.txt
  set drivers {}
  foreach line [split [exec cat $reports/6_final_slew.txt] "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      error "finish: unparsed slew report line: $line"
    }
    # The driver of the pin's net, whether the pin drives or loads it
    set split [string last / $pin]
    if {$split < 0} continue
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
  }
  return [lsort -unique $drivers]
}
set swapped {}
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach inst [slew_drivers] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {_(R|L)$} [$master getName]]} continue
    $inst swapMaster [flavour $master SL]
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    incr changed
  }
  if {!$changed} break
}
set slew_left [llength [slew_drivers]]
set swap_text [expr {[dict size $swapped] ? $swapped : {none}}]
puts "finish: slew swaps to SLVT: $swap_text; $slew_left pins still over the limit"

# Write the swapped cells into the final views
# The DEF and the GDS were written before extraction: a DEF written after it
# (F13 trial) gave its vias in a form of which the stream's via check counted
# 33,175 VIA12 against 45,386 in the GDS, and the check stopped. A swap changes only a
# component's cell, so the DEF's component lines are edited and the GDS is
# streamed from it again.
if {[dict size $swapped]} {
  # The database too is written again from the copy saved before
  # extraction, in a session of its own: written from this one, with the
  # wires in the extractor's order, sign-off's routing check read thousands
  # of minimum area and corner spacing faults in it (F13 trial)
  set script [open $build/6_final_swaps.tcl w]
  puts $script "read_db $build/6_final.odb"
  dict for {name master} $swapped {
    puts $script "set inst \[\[ord::get_db_block\] findInst [list $name]\]"
    puts $script "set cell \[\[ord::get_db\] findMaster [list $master]\]"
    puts $script {if {$inst eq "NULL" || $cell eq "NULL"} { error "finish: no cell to swap" }}
    puts $script {$inst swapMaster $cell}
  }
  puts $script "write_db $build/6_final.odb"
  close $script
  exec openroad -no_init -no_splash -exit $build/6_final_swaps.tcl >& $build/logs/6_final_swaps.log
  set source [open $build/6_final.def]
  set text [read $source]
  close $source
  set section [string first "\nCOMPONENTS " $text]
  set section_end [string first "\nEND COMPONENTS" $text]
  dict for {name master} $swapped {
    # The component's line: "- NAME MASTER + PLACED ...", indented
    set literal [regsub -all {[][{}()*+?.\\^$|]} $name {\\&}]
    set found [regexp -all -line -start $section "^\\s*- $literal (\\S+) " $text]
    set lines [regexp -all -inline -indices -line -start $section "^\\s*- $literal (\\S+) " $text]
    if {$section < 0 || $found != 1 || [lindex $lines 0 0] > $section_end} {
      error "finish: $name is not one component of $build/6_final.def"
    }
    lassign [lindex $lines 1] first last
    set text [string replace $text $first $last $master]
  }
  set target [open $build/6_final.def w]
  puts -nonewline $target $text
  close $target
  stream_gds $build rtr_fabric [list $tech_lef {*}$cell_lefs $tile_views/rtr_tile.lef] $gds_files
  puts "finish: wrote $build/6_final.odb, $build/6_final.def and $build/6_final.gds again"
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
puts $summary "slew swaps to SLVT: $swap_text; $slew_left pins still over the limit"
puts $summary "clock arrivals: [clock_arrivals]"
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/6_final_summary.txt]
