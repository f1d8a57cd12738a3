# Tile abstract for the top

source flow/common/platform.tcl
set view $::env(VIEW)
set out $::env(TILE_ABSTRACT)
file mkdir $out
read_db $::env(TILE_PLACED)

# Write the physical view
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/rtr_tile.lef
  puts "abstract: wrote $out/rtr_tile.lef"
  exit
}

# Read one corner's cells
# Each view is written in a session with its corner alone, because with
# several corners loaded every view gets the slow clock-to-output.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {RVT LVT SLVT} {
  foreach lib [liberty_files $view $vt] {
    read_liberty $lib
  }
}

# Read the tile's constraints without their port drivers and delays
# write_timing_model counts the clock port's driving cell into every arc,
# which would give the top a clock-to-output 25 ps too slow and a hold margin
# that flat timing does not have. The check arcs are measured without port
# delays, which the model ignores anyway.
set source [open $::env(TILE_SDC)]
set constraints [open $out/rtr_tile_$view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Time the tile's own clock tree once it has one
if {[llength [get_cells -quiet clkbuf*]] > 0} {
  set ::clock_tree_built 1
}
read_sdc $out/rtr_tile_$view.sdc

# Write the timing view
source flow/common/parasitics.tcl
estimate_parasitics -placement
source flow/common/timing_view.tcl
write_timing_view rtr_tile_$view $out/rtr_tile_$view.lib [expr {$view eq "FF" ? "earliest" : "latest"}]
