# Fabric floorplan and scan check

source flow/common/platform.tcl
source flow/rtr_fabric/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [$die yMax]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misses 0

# Report each judgement and count the misses
proc judge {passed what} {
  puts "check: [expr {$passed ? "ok  " : "MISS"}] $what"
  if {!$passed} {
    incr ::misses
  }
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Find the port that a net reaches through buffers
proc port_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]} {
      return [port_of [[$inst findITerm Y] getNet]]
    }
  }
  return ""
}

# Check the tiles
# Each tile is fixed inside the die, upright in row 0 and mirrored in row 1.
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] > $middle ? 0 : 1}]
  set expected [expr {$row == 0 ? "R0" : "MX"}]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
  judge [expr {[$inst isFixed] && $inside && [$inst getOrient] eq $expected}] \
    "[$inst getName] fixed inside the die in row $row as $expected ([$inst getOrient])"
  if {[regexp {^cluster(\d)_} [port_of [[$inst findITerm local_tx_valid] getNet]] -> cluster]} {
    dict set tiles $cluster $inst
  }
}
judge [expr {[dict size $tiles] == 8}] "eight tiles, one for each cluster"

# Check the channels between tile dies
foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
  set gap [expr {[[[dict get $tiles $east] getBBox] xMin] - [[[dict get $tiles $west] getBBox] xMax]}]
  judge [expr {$gap > 0 && $gap <= [ord::microns_to_dbu $channel_width]}] "channel between tiles $west and $east is [microns $gap] um"
}
foreach column {0 1 2 3} {
  set gap [expr {[[[dict get $tiles $column] getBBox] yMin] - [[[dict get $tiles [expr {$column + 4}]] getBBox] yMax]}]
  judge [expr {$gap > 0 && $gap <= [ord::microns_to_dbu $channel_width]}] "channel between the rows in column $column is [microns $gap] um"
}

# Check the pin sides
# A cluster's ports and its tile's scan ports lie on the block edge over that
# tile. Every other port lies on the west edge, with clk at its middle.
set wrong {}
set port_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set port_layers $layer 1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tile ""
  if {[regexp {^cluster(\d)_} $name -> cluster]} {
    set tile [dict get $tiles $cluster]
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 32} {
    set tile [dict get $tiles [expr {$chain / 4}]]
  }
  if {$tile ne ""} {
    set tile_box [$tile getBBox]
    set edge [expr {[$tile_box yMin] > $middle ? [$box yMax] == $die_top : [$box yMin] == [$die yMin]}]
    set over [expr {$x >= [$tile_box xMin] && $x <= [$tile_box xMax]}]
    if {!$edge || !$over} {
      lappend wrong $name
    }
  } elseif {[$box xMin] != [$die xMin]} {
    lappend wrong $name
  }
}
judge [expr {[llength $wrong] == 0}] "ports on their edges ([llength $wrong] misplaced: [lrange $wrong 0 4])"
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
judge [expr {abs($clock_y - $middle) <= [ord::microns_to_dbu 1.0]}] "clk at the middle of the west edge ([microns $clock_y] um)"

# Check the routing layers
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
judge [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] "signal layers $min_routing_layer to $max_routing_layer"
set outside {}
foreach layer [dict keys $port_layers] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    lappend outside $layer
  }
}
judge [expr {[llength $outside] == 0}] "port layers [lsort [dict keys $port_layers]] within the signal layers"

# Check the flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
judge [expr {$slvt <= $slvt_limit * $cells}] [format "SLVT %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

# Trace the scan chains
# Each root chain is traced from its scan_in port through buffers and scan
# flops to its scan_out port. Together they must hold every flop of the top
# once, in two chains that differ by one flop at most.
proc next_loads {net} {
  set flops {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      lassign [next_loads [[$inst findITerm Y] getNet]] more_flops more_ports
      lappend flops {*}$more_flops
      lappend ports {*}$more_ports
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  return [list $flops $ports]
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set visited {}
set lengths {}
foreach chain {32 33} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [next_loads $net] loads ports
    set flop ""
    foreach load $loads {
      if {![dict exists $visited $load]} {
        set flop $load
        break
      }
    }
    if {$flop eq ""} break
    dict set visited $flop 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set ends [expr {"scan_out\[$chain\]" in $ports}]
  judge $ends "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
  lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
judge [expr {$total == $flops}] "chains hold $total of the top's $flops flops"
judge [expr {abs([lindex $lengths 0] - [lindex $lengths 1]) <= 1}] "chains balanced ([join $lengths { and }] flops)"

# Check the spare cells
# Every input of a spare is on its group's tie cell and every output is open.
set groups {}
set spares 0
set loose {}
set moved {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_TIELOW"} continue
  incr spares
  dict set groups [regsub {_\d+$} [$inst getName] {}] 1
  if {[$inst getPlacementStatus] ne "FIRM"} { lappend moved [$inst getName] }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { lappend loose [$inst getName] }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE_TIELOW"} { set tied 1 }
      }
    }
    if {!$tied} { lappend loose [$inst getName] }
  }
}
set expected [expr {$spare_root_groups + $spare_channel_groups}]
judge [expr {[dict size $groups] == $expected && $spares > 0}] "[dict size $groups] spare groups, expected $expected"
judge [expr {[llength $loose] == 0}] "$spares spare cells with every input tied low and every output open [lrange [lsort -unique $loose] 0 4]"
judge [expr {[llength $moved] == 0}] "spare cells fixed in place [lrange $moved 0 4]"

# Fail on any miss
if {$misses > 0} {
  error "check: $misses misses"
}
puts "check: all passed"
