# Tile ECO on the routed layout

source flow/common/platform.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/decap.tcl
source flow/rtr_tile/settings.tcl
set_thread_count $::env(THREADS)
set started [clock seconds]

set build $::env(TILE_BUILD)
set eco_build $::env(TILE_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Read the constraints against the built tree
set ::clock_tree_built 1
read_constraints constraints/rtr_tile_flow.sdc
source flow/common/parasitics.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Read sign-off's parasitics, or extract them
# Sign-off writes one SPEF a corner into its parasitics folder. Without both,
# the routed layout is extracted here with the same rules.
set parasitics $::env(ECO_PARASITICS)
if {[file exists $parasitics/SS.spef] && [file exists $parasitics/FF.spef]} {
  foreach corner {SS FF} {
    puts "eco: reading $parasitics/$corner.spef"
    read_spef -corner $corner $parasitics/$corner.spef
  }
} else {
  puts "eco: no sign-off parasitics in $parasitics, extracting"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_build/6_eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $eco_build/6_eco.spef
  }
}
puts "eco: before the edits"
report_worst_slack -max
report_worst_slack -min

# Record every cell's master, place and nets
# Pin swaps and moved clock pins change only the nets, so those are part of
# the record too.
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

# Apply the edits that remove cells
# Removing a buffer merges two routed nets, which the incremental router
# cannot take once it is running (GRT-0703 on T17's hold buffer removals).
# These edits go first, and destroy the merged nets' wires, so that the
# router starts without them and routes them at the end like every other
# net.
remove_fillers
if {[info exists ::env(ECO_FIRST)]} {
  foreach edits $::env(ECO_FIRST) {
    puts "eco: applying $edits before incremental routing"
    source $edits
  }
}

# Open the routing for incremental changes
global_route -start_incremental

# Apply the listed edits, then repair timing in rounds
# An edit file is plain Tcl on this session (insert_buffer, swap of masters,
# new cells, moved pins). It appends every net whose pins it changes to
# ::eco_nets. Setup repair only sizes and swaps cells and pins, because its
# buffering moves need global routes that a routed database read from disk
# lacks (RSZ-0074), and its buffer removal crashes on SPEF parasitics.
set ::eco_nets {}
foreach edits $::env(ECO_EDITS) {
  puts "eco: applying $edits"
  source $edits
}
set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  puts "eco: repair round $round of $rounds"
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin 5
}
puts "eco: after the edits"
report_worst_slack -max
report_worst_slack -min

# Find the new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed $inst
    if {[dict exists $before $name]} {
      lappend ::eco_nets {*}[lindex [dict get $before $name] end]
    }
  }
}

# Legalize with the unchanged cells locked
# Only the changed cells may move, so that the rest of the routing holds.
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

# Find every net whose pins changed or moved
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach name [lsort -unique $::eco_nets] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched $name $net
  }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets touched"

# Remove every signal wire
source flow/common/routing.tcl
set cleared [remove_signal_wires]
puts "eco: removed the wires of $cleared nets"

# Route again
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
insert_decaps $block $decap_hot $decap_share $reports/6_eco_decaps.txt
check_supplies
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/6_eco_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/6_eco_drc.rpt]]
}

# Save the patched layout for the finishing stage
write_db $::env(ECO_TARGET)
set summary [open $reports/6_eco_summary.txt w]
puts $summary "cells changed [llength $changed], nets touched [dict size $touched], all $cleared signal nets routed again"
puts $summary "DRC markers $markers after detailed routing"
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/6_eco_summary.txt]
puts "eco: wrote $::env(ECO_TARGET)"
