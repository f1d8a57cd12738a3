# Fabric power grid

source flow/rtr_fabric/load.tcl
read_db $build/3_scan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set center_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set center_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep vertical straps off the link crossings
# The cluster links cross the edge strips, and the vertical links the channel
# between the rows, straight on the layer of the tile's end pins. A strap on
# that layer there would run into the pins, so the layer is blocked over the x
# span of each tile end's pins, plus a margin, while the grid is built. The
# vertical pins take only the middle third of the tile's width, which leaves
# most of the channel to the straps. The strips, whose pins run nearly from
# end to end, are fed by the M4 straps below.
set tile_master [[ord::get_db] findMaster rtr_tile]
set margin [ord::microns_to_dbu $end_pin_margin]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set tiles {}
set blocks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  set box [$inst getBBox]
  lappend tiles $box
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMax] == [$box yMax]} {
      set side top
    } elseif {[$pin yMin] == [$box yMin]} {
      set side bottom
    } else {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set key [list $side [$layer getName]]
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] left right
      dict set spans $key [list [expr {min($left, [$pin xMin])}] [expr {max($right, [$pin xMax])}] $layer]
    } else {
      dict set spans $key [list [$pin xMin] [$pin xMax] $layer]
    }
  }
  dict for {key span} $spans {
    lassign $span left right layer
    if {[lindex $key 0] eq "top"} {
      set bottom [$box yMax]
      set top [expr {[$box yMin] > $middle_y ? [$die yMax] : $middle_y}]
    } else {
      set bottom [expr {[$box yMax] < $middle_y ? [$die yMin] : $middle_y}]
      set top [$box yMin]
    }
    lappend blocks [odb::dbObstruction_create $block $layer [expr {$left - $margin}] $bottom \
      [expr {$right + $margin}] $top]
    puts [format "pdn: blocked %s over x %.3f to %.3f, y %.3f to %.3f" [$layer getName] \
      [ord::dbu_to_microns [expr {$left - $margin}]] [ord::dbu_to_microns [expr {$right + $margin}]] \
      [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
  }
}
puts "pdn: blocked [llength $blocks] link crossings"

# Find the strips and the channel between the rows
set core [$block getCoreArea]
set rows {}
foreach box $tiles {
  dict set rows [$box yMin] [$box yMax]
}
set tiles_left [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
set tiles_right [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
set bands {}
set edge [$core yMin]
foreach bottom [lsort -integer [dict keys $rows]] {
  lappend bands [list $edge $bottom]
  set edge [dict get $rows $bottom]
}
lappend bands [list $edge [$core yMax]]

# Keep the M3 straps in the bands
# The M3 straps fall a third and two thirds of a pitch off each M5 pair. Over
# the tile rows, less a row at each end, M3 is blocked whole between the
# tiles. In the root column and the east strip it is blocked there only
# around the M3 straps' places, because a blockage over an M2 to M5 via stack
# would remove the stack. In the bands the M3 straps also tie the rails that
# run under the M4 straps, since those rails lose their stacks there.
lassign $strap_m5 width spacing pitch
set m5_offset 1.0
set m3_offset [expr {$m5_offset + $pitch / 3}]
set m3 [[ord::get_db_tech] findLayer M3]
set step [ord::microns_to_dbu $pitch]
set row_height_dbu [ord::microns_to_dbu $row_height]
foreach bottom [dict keys $rows] {
  set low [expr {$bottom + $row_height_dbu}]
  set high [expr {[dict get $rows $bottom] - $row_height_dbu}]
  lappend blocks [odb::dbObstruction_create $block $m3 $tiles_left $low $tiles_right $high]
  set left [expr {[$core xMin] + [ord::microns_to_dbu [expr {$m5_offset + $pitch / 4 - $pitch}]]}]
  for {} {$left < [$die xMax]} {incr left $step} {
    set right [expr {$left + $step / 2}]
    foreach {start end} [list [$die xMin] $tiles_left $tiles_right [$die xMax]] {
      if {$right > $start && $left < $end} {
        lappend blocks [odb::dbObstruction_create $block $m3 [expr {max($left, $start)}] $low \
          [expr {min($right, $end)}] $high]
      }
    }
  }
}

# Standard cell grid
# Strap offsets count from the core's corner to a strap's centre line. M8
# straps alternate every half pitch about the die's centre line, so the
# channel between the rows gets one of each net. M9 straps sit so that every
# bump's square covers two straps of its own net, with VDD bumps on the 50 um
# grid centred on the die and VSS bumps 25 um off it in both axes.
define_pdn_grid -name fabric -voltage_domains CORE -pins M9
add_pdn_stripe -grid fabric -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid fabric -layer M2 -width $rail_width -followpins

# Lay one pair of M4 straps along the middle of each band
# They run the full width, so that they reach M5 in the root column, the
# column channels, the east strip and the gaps at the tile ends. Their width
# is the widest in the M4 width table of the technology LEF, and the strip
# cells reach the link wires through the M4 tracks on either side.
lassign $strap_m4 width spacing
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
foreach band $bands {
  lassign $band bottom top
  set center [ord::dbu_to_microns [expr {($bottom + $top) / 2 - [$core yMin]}]]
  add_pdn_stripe -grid fabric -layer M4 -width $width -spacing $spacing -pitch $core_height \
    -offset [expr {$center - ($spacing + $width) / 2}] -starts_with POWER -snap_to_grid
}

# Tie the band rails to the M4 straps
lassign $strap_m3 width spacing pitch
add_pdn_stripe -grid fabric -layer M3 -width $width -spacing $spacing -pitch $pitch -offset $m3_offset

# Lay the straps above the rails
lassign $strap_m5 width spacing pitch
add_pdn_stripe -grid fabric -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $m5_offset
lassign $strap_m6 width spacing pitch
add_pdn_stripe -grid fabric -layer M6 -width $width -spacing $spacing -pitch $pitch -offset 0.5
lassign $strap_m7 width spacing pitch
add_pdn_stripe -grid fabric -layer M7 -width $width -spacing $spacing -pitch $pitch -offset 2.0

set width $strap_top_width
set pitch $strap_top_pitch
set spacing [expr {$pitch / 2 - $width}]
set first_vdd [expr {fmod($center_y - $pitch / 4 - [ord::dbu_to_microns [$core yMin]], $pitch)}]
add_pdn_stripe -grid fabric -layer M8 -width $width -spacing $spacing -pitch $pitch \
  -offset $first_vdd -starts_with POWER
set first_vss [expr {fmod($center_x - [ord::dbu_to_microns [$core xMin]], $pitch)}]
add_pdn_stripe -grid fabric -layer M9 -width $width -spacing $spacing -pitch $pitch \
  -offset $first_vss -starts_with GROUND

# Vias between the grid's layers
# The stock via arrays break the deck's cut spacing above M6, hence the wider
# cut pitches between M6 and M7 and between M8 and M9.
add_pdn_connect -grid fabric -layers {M1 M2}
add_pdn_connect -grid fabric -layers {M2 M3}
add_pdn_connect -grid fabric -layers {M3 M4}
add_pdn_connect -grid fabric -layers {M4 M5}
add_pdn_connect -grid fabric -layers {M2 M5}
add_pdn_connect -grid fabric -layers {M5 M6}
add_pdn_connect -grid fabric -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid fabric -layers {M7 M8}
add_pdn_connect -grid fabric -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Join the tiles' M7 supply pins to M8
define_pdn_grid -name tile -macro -cells rtr_tile -voltage_domains CORE -halo {0 0 0 0} \
  -grid_over_boundary
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# Remove the temporary blockages
foreach obstruction $blocks {
  odb::dbObstruction_destroy $obstruction
}

# Check that both nets hang together
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Write the checkpoint
write_db $build/4_pdn.odb
puts "pdn: wrote $build/4_pdn.odb"
