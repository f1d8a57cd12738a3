# Fabric hand-off views

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/rtr_fabric/settings.tcl
set_thread_count $::env(THREADS)

set build $::env(FABRIC_BUILD)
set views $::env(FABRIC_VIEWS)
set work $::env(FABRIC_VIEW_WORK)
set tile_views $::env(TILE_ABSTRACT)
set view $::env(VIEW)
file mkdir $views $work
read_db $build/6_final.odb

# Write the physical abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/rtr_fabric.lef
  puts "views: wrote $views/rtr_fabric.lef"
  exit
}

# Write the netlist without physical-only cells
if {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/rtr_fabric.v
  puts "views: wrote $views/rtr_fabric.v"
  exit
}

# Read one corner's cells and the tile's view of that corner
# With several corners loaded every view would get the slow clock-to-output.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {RVT LVT SLVT} {
  foreach lib [liberty_files $view $vt] {
    read_liberty $lib
  }
}
read_liberty $tile_views/rtr_tile_$view.lib

# Read the constraints without their port drivers and delays
# write_timing_model counts the clock port's driving cell into every arc, and
# the check arcs are measured without port delays.
set source [open $::env(FABRIC_VIEW_SDC)]
set model_sdc $work/rtr_fabric_${view}_model.sdc
set constraints [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_constraints $model_sdc
read_spef $::env(FABRIC_SPEF)

# Write the timing view
# The model keeps the tree's own insertion delay and no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
source flow/common/timing_view.tcl
# The FF view times hold, so its clock-to-output arcs take the earliest path.
write_timing_view rtr_fabric_$view $views/rtr_fabric_$view.lib [expr {$view eq "FF" ? "earliest" : "latest"}]
