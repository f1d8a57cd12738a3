# Fabric placement

source flow/rtr_fabric/load.tcl
source flow/common/spares.tcl
read_db $build/4_pdn.odb

# Keep repair to the cells that the tile uses
# The kit's delay cells (HB*xp*) took up to 140 ps a stage at SS when repair
# reached for them, so the top bars the same cells as the tile.
set_dont_use $dont_use_cells
read_constraints constraints/rtr_fabric_flow.sdc
source flow/common/parasitics.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set die [$block getDieArea]

# Place the spare cells first
# Groups stand in a line up the root column and along the channel between
# the tile rows, where the vertical links and the clock trunk run. The
# channels between tile columns have no rows. The first legalization moves
# each spare to its nearest legal site, since the grid's straps bar some
# sites to the cells that use M2, and they are fixed again after it.
set lefts {}
set rights {}
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend lefts [$box xMin]
  lappend rights [$box xMax]
  lappend bottoms [$box yMin]
  lappend tops [$box yMax]
}
set root_right [ord::dbu_to_microns [tcl::mathfunc::min {*}$lefts]]
set channel_right [ord::dbu_to_microns [tcl::mathfunc::max {*}$rights]]
set channel_y [ord::dbu_to_microns [expr {([lindex [lsort -integer $tops] 0] + [lindex [lsort -integer $bottoms] end]) / 2}]]
set die_height [ord::dbu_to_microns [$die dy]]
set groups {}
for {set index 0} {$index < $spare_root_groups} {incr index} {
  lappend groups root$index [expr {$root_right / 2}] [expr {($index + 0.5) * $die_height / $spare_root_groups}]
}
set step [expr {($channel_right - $root_right) / $spare_channel_groups}]
for {set index 0} {$index < $spare_channel_groups} {incr index} {
  lappend groups chan$index [expr {$root_right + ($index + 0.5) * $step}] $channel_y
}
place_spares $block $groups $spare_flavour

# Place the top's own cells
# Global placement runs on one thread, so that a rebuild repeats it exactly:
# with eight, two builds of the same commit parted at iteration 210 (F11 and
# the release run's F12). On one thread two runs gave the same DEF, and the
# stage took 81 s.
set_thread_count 1
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
set_thread_count $::env(THREADS)
puts "place: global placement done"

# Set the ties beside the tile pins and the reset registers in the root column
# A tie moves next to the tile pin that it drives. Each tile's reset register
# moves to the root column beside the clock entry, so that it joins the
# root's clock tree without a branch across the die. The reset wire to the
# tile then has most of the cycle (the tile's rst_n budget is 600 ps). Detailed
# placement finds each cell a legal site.
set root_x [expr {([$die xMin] + [ord::microns_to_dbu $root_width]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set ties 0
set registers 0
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} continue
  foreach iterm [$tile getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set net [$iterm getNet]
    while 1 {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match TIE* $master]} {
        $driver setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        incr ties
        break
      }
      if {[[$iterm getMTerm] getName] ne "rst_n"} break
      if {[string match SDFH* $master]} {
        $driver setLocation $root_x $middle_y
        incr registers
        break
      }
      if {![regexp {^(BUF|INV)x} $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "place: set $ties ties beside their tile pins and $registers reset registers in the root column"

# Find the reset stages
# A reset stage is a flop whose D is reached from rst_n through buffers,
# inverters and earlier stages only. No chain may end on one.
set reset_stages {}
set frontier [list [$block findNet rst_n]]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      dict set reset_stages $inst 1
      lappend frontier [[$inst findITerm QN] getNet]
    } elseif {[regexp {^(BUF|INV)x} $master]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
puts "place: [dict size $reset_stages] reset stages"

# Stitch the root's two scan chains
# The top's flops split at the median height: chain 32 takes the north half
# and chain 33 the south half. Each runs in bands of ten rows from the die's
# centre line out to its end of the west edge, west to east and back, so it
# starts beside its scan_in pin and ends beside its scan_out pin.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set half [expr {[llength $flops] / 2}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band [ord::microns_to_dbu [expr {10 * $row_height}]]
set chain_report [open $build/reports/scan_chains.txt w]
foreach chain {32 33} members [list [lrange $flops $half end] [lrange $flops 0 [expr {$half - 1}]]] {
  set levels {}
  foreach member $members {
    lappend levels [expr {abs([lindex $member 2] - $middle) / $band}]
  }
  set first [tcl::mathfunc::min {*}$levels]
  set ranked {}
  foreach member $members level $levels {
    lassign $member inst x y
    set along [expr {($level - $first) % 2 ? -$x : $x}]
    lappend ranked [list $inst $level $along]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] {
    lappend order [lindex $entry 0]
  }
  for {set last [expr {[llength $order] - 1}]} {[dict exists $reset_stages [lindex $order $last]]} {incr last -1} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port connect $previous
  if {[llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  set inverting [expr {[llength $order] % 2 ? "inverting" : "not inverting"}]
  puts "place: chain $chain has [llength $order] flops, $inverting"
  puts $chain_report "# chain $chain from scan_in\[$chain\] to scan_out\[$chain\]: [llength $order] flops, $inverting"
  foreach inst $order {
    puts $chain_report "$chain [$inst getName]"
  }
}
close $chain_report

# Buffer the ports
# Each buffer lands beside its port, so a cluster port's buffer sits in the
# edge strip straight between its pin and the tile pin that it serves.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[dict get $vt_suffix $flop_vt]

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
puts "place: design repair done"

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
puts "place: timing repair done"

# Report the functional mode
# scan_en is held at 0 as in sign-off, so the enable's own paths, which only
# the flow times, drop out of the reports.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $build/reports/worst_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/reports/hold_paths.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical.txt

# Report cells and flavours
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "place: %d cells of the top's own, %.0f um2, %.1f%% SLVT" $cells $area [expr {100.0 * $slvt / $cells}]]

# Check constraints and supplies
global_connect
check_constraints
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Write the checkpoint
write_db $build/5_place.odb
write_def $build/5_place.def
puts "place: wrote $build/5_place.odb"
