# Spare cell groups

# Cells of one group
# A group gives a metal-only change one of each gate that the design's logic
# is mapped to, at drives 1 and 2. The kit has no two-input mux, so AO22
# with an inverter on the select serves as the 2-to-1 select, as in the
# synthesized netlist.
set spare_cells {
  DFFHQNx1 DFFHQNx2 ICGx1 XOR2x1 XOR2x2 XNOR2x1 XNOR2x2
  AO22x1 AOI22x1 AOI21x1 OAI21x1 NAND2x1 NAND2x2 NOR2x1
  NOR2x2 AND2x2 OR2x2 BUFx2 INVx1 INVx2
}
set spare_tie TIELOx1
set spare_rows 3

# Record the placed cells of each row
proc spare_rows_used {block} {
  set used {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $used
}

# Find the first free span from x on, snapped to the row's sites
proc spare_slot {spans origin site x width} {
  set x [expr {$origin + $site * int(ceil(double($x - $origin) / $site))}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$origin + $site * int(ceil(double($right - $origin) / $site))}]
        set moved 1
      }
    }
  }
  return $x
}

# Place one group of spares around a point
# The cells are shared out over three rows about the point, each row's run
# centred on it, and stepped past any cell already placed, such as a tap.
# Every input is tied low through the group's tie cell, the outputs stay
# open, and the cells are fixed so that no later stage moves them.
proc spare_group {block group x_um y_um flavour used_name} {
  upvar $used_name used
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {round($x_um * $micron)}]
  set y [expr {round($y_um * $micron)}]

  # Pick the rows nearest the point
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] [$box yMin] $row]
  }
  set rows [lsort -integer -index 1 [lrange [lsort -integer -index 0 $rows] 0 [expr {$::spare_rows - 1}]]]

  # Share the cells out over the rows by width
  set masters {}
  foreach cell [list {*}$::spare_cells $::spare_tie] {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_$flavour" }
    lappend masters $master
  }
  set loads [lrepeat [llength $rows] 0]
  set lines [lrepeat [llength $rows] {}]
  foreach master $masters {
    set lightest 0
    for {set i 1} {$i < [llength $loads]} {incr i} {
      if {[lindex $loads $i] < [lindex $loads $lightest]} { set lightest $i }
    }
    lset loads $lightest [expr {[lindex $loads $lightest] + [$master getWidth]}]
    set line [lindex $lines $lightest]
    lappend line $master
    lset lines $lightest $line
  }

  # Place each row's cells
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  $tie_net setSigType SIGNAL
  set index 0
  set spares {}
  foreach entry $rows line $lines load $loads {
    set row [lindex $entry 2]
    set row_y [[$row getBBox] yMin]
    set origin [[$row getBBox] xMin]
    set site [[$row getSite] getWidth]
    set cursor [expr {$x - $load / 2}]
    set spans [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}]
    foreach master $line {
      set width [$master getWidth]
      set cursor [spare_slot $spans $origin $site $cursor $width]
      if {[$master getType] eq "CORE_TIELOW"} {
        set name spare_${group}_tie
      } else {
        set name spare_${group}_$index
        incr index
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      lappend spans [list $cursor [expr {$cursor + $width}]]
      set cursor [expr {$cursor + $width}]

      # Tie the inputs, or drive the tie net
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$master getType] eq "CORE_TIELOW"} {
          if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend spares $inst
    }
    dict set used $row_y $spans
  }
  return $spares
}

# Place every group and keep the gates out of repair
# The flops and the clock gate are left free of dont_touch, since a
# dont_touch sequential cell stops the clock tree builder. Nothing times
# through them, so no repair reaches them either.
proc place_spares {block groups flavour} {
  set used [spare_rows_used $block]
  set spares {}
  foreach {group x y} $groups {
    lappend spares {*}[spare_group $block $group $x $y $flavour used]
  }

  # Connect the supplies ahead of dont_touch, which global_connect skips
  global_connect
  foreach inst $spares {
    if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach {group x y} $groups {
    [$block findNet spare_${group}_low] setDoNotTouch 1
  }
  set count [llength $spares]
  puts "spares: [expr {[llength $groups] / 3}] groups, $count cells with their tie cells"
  return $count
}
