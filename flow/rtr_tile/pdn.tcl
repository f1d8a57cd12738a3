# Tile power grid

source flow/common/platform.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/rtr_tile/settings.tcl
set_thread_count 8

set build $::env(TILE_BUILD)
read_db $build/2_floorplan.odb

# Connect the cells to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Measure the core
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]

# Define the tile grid with its supply pins on M7
define_pdn_grid -name tile -voltage_domains CORE -pins M7

# Add the rails
add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins

# Add the M5 and M6 straps over the whole core
lassign $strap_m5 m5_width m5_spacing m5_pitch
lassign $strap_m6 m6_width m6_spacing m6_pitch
set m5_offset 0.300
set m6_offset 0.513
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Halve the strap pitch over the middle of the core
# The crossbar and the merge adders are placed between the four input edges,
# and they draw most of the current under the power-virus load. Extra M5
# straps over the middle span of the width and extra M6 straps over the middle
# span of the height fall halfway between the regular ones.
proc middle_straps {length pitch offset} {
  set start [expr {$length * (1.0 - $::dense_span) / 2}]
  set first [expr {$offset + $pitch / 2 + $pitch * ceil(($start - $offset - $pitch / 2) / $pitch)}]
  set count [expr {int(floor($length * $::dense_span / $pitch))}]
  return [list $first $count]
}
lassign [middle_straps $core_width $m5_pitch $m5_offset] m5_first m5_count
lassign [middle_straps $core_height $m6_pitch $m6_offset] m6_first m6_count
puts [format "pdn: %d extra M5 straps from x %.3f, %d extra M6 straps from y %.3f" $m5_count $m5_first $m6_count $m6_first]
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_first -number_of_straps $m5_count
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_first -number_of_straps $m6_count

# Add a pair at the east and north edges
# The regular pitch leaves the last M5 pair 5.2 um inside the east edge and
# the last M6 pair 4.8 um inside the north edge. One more pair on each sits
# as far inside those edges as the first pairs do at the west and south.
set m5_east [expr {$core_width - $m5_offset - 2 * $m5_width - $m5_spacing}]
set m6_north [expr {$core_height - $m6_offset - 2 * $m6_width - $m6_spacing}]
puts [format "pdn: edge M5 pair at x %.3f, edge M6 pair at y %.3f" $m5_east $m6_north]
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_east -number_of_straps 1
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_north -number_of_straps 1

# Add the M7 straps that carry the tile's supply pins
lassign $strap_m7 m7_width m7_spacing m7_pitch
add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]

# Connect the layers
# The M6 to M7 vias are spread to the deck's cut spacing of 45 nm, which the
# LEF's 34 nm lets pdngen undercut.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $via_m6_m7_pitch

# Build and check the grid
pdngen
check_supplies
foreach net {VDD VSS} {
  puts "pdn: checking $net"
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
