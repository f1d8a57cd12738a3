# Cluster port window at one corner

source flow/common/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count 1

# Read one corner only
# Sign-off times each corner in a session of its own, and the budgets' mean
# clock arrival then picks its reference register for that corner alone.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {RVT LVT SLVT} {
  foreach lib [liberty_files $corner $vt] {
    read_liberty $lib
  }
}
read_liberty $::env(TILE_ABSTRACT)/rtr_tile_$corner.lib
read_db $::env(WINDOW_DB)
read_spef $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/rtr_fabric_$mode.sdc

# Write each cluster input's worst slack and the cells on its worst path
# Hold is judged at FF and setup at SS. A cell is written with its delay on
# the path, so that the plan can tell what removing it costs. An input that
# reaches no register is written as open.
set side [expr {$corner eq "SS" ? "max" : "min"}]
set out [open $::env(WINDOW_OUT) w]
set count 0
foreach port [get_ports {cluster*_rx_valid cluster*_rx_vn cluster*_rx_data[*] cluster*_rx_side[*] cluster*_tx_credit}] {
  set path [find_timing_paths -path_delay $side -through $port]
  if {$path eq ""} {
    puts $out "open\t[get_full_name $port]"
    continue
  }
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set inst [$pin instance]
      lappend cells "[get_full_name $inst]:[get_property $inst ref_name]:[format %.2f [expr {$arrival - $previous}]]"
    }
    set previous $arrival
  }
  puts $out [format "port\t%s\t%s\t%.2f\t%s" [get_full_name $port] $side [get_property $path slack] [join $cells " "]]
  incr count
}

# Write the top's own hold misses and the setup of each register's launches
# A register that launches a hold miss at FF can take a slower threshold
# where its launches keep setup at SS. Tile pins are the views' and stay out.
set launches 0
if {$side eq "min"} {
  set hold_goal $::env(WINDOW_HOLD_GOAL)
  foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_goal] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    set inst [$start instance]
    if {[string match u_tile_* [get_full_name $inst]]} continue
    puts $out [format "hold\t%s\t%s\t%.2f" [get_full_name $inst] [get_property $inst ref_name] [get_property $end slack]]
    incr launches
  }
} else {
  foreach pin [all_registers -output_pins] {
    set inst [$pin instance]
    if {[string match u_tile_* [get_full_name $inst]]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} continue
    puts $out [format "launch\t%s\t%s\t%.2f" [get_full_name $inst] [get_property $inst ref_name] $slack]
    incr launches
  }
}
close $out
puts "window: $mode $corner, $count cluster inputs and $launches register lines written to $::env(WINDOW_OUT)"
