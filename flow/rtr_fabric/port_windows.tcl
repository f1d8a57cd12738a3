# Windows of the fabric's ports that count from the root

# The top's sign-off times a tile by its view and counts the cluster ports'
# budgets from the root's registers, so where the root's clock sits against
# the tiles' decides both ends of each window: setup at SS and hold at FF on
# the cluster inputs and outputs, and the paths between the root and the
# tiles. Each figure is the worst slack of its group, with the constraints
# read again so that the budgets count from the tree as it stands. The
# caller sets ::clock_tree_built and names the parasitics to estimate
# (placement or global_routing).
set cluster_inputs [get_ports {cluster*_rx_valid cluster*_rx_vn cluster*_rx_data[*] cluster*_rx_side[*] cluster*_tx_credit}]
set cluster_outputs [get_ports {cluster*_rx_credit cluster*_tx_valid cluster*_tx_data[*] cluster*_tx_side[*]}]
set tile_cells [get_cells u_tile_*]
proc group_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "port windows: no path for group_slack $args"
  }
  get_property [lindex $paths 0] slack
}
proc windows {parasitics} {
  global cluster_inputs cluster_outputs tile_cells
  read_constraints constraints/rtr_fabric_flow.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
  dict set found input_setup [group_slack -from $cluster_inputs -path_delay max -corner SS]
  dict set found input_hold [group_slack -from $cluster_inputs -path_delay min -corner FF]
  dict set found output_setup [group_slack -to $cluster_outputs -path_delay max -corner SS]
  dict set found output_hold [group_slack -to $cluster_outputs -path_delay min -corner FF]
  dict set found tile_to_root_setup [group_slack -from $tile_cells -to [all_registers] -path_delay max -corner SS]
  dict set found root_to_tile_hold [group_slack -from [all_registers] -to $tile_cells -path_delay min -corner FF]
  return $found
}
proc window_score {found} {
  tcl::mathfunc::min {*}[dict values $found]
}
proc window_text {found} {
  set words {}
  dict for {name slack} $found {
    lappend words [format "%s %.1f" $name $slack]
  }
  join $words ", "
}

