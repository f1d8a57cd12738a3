# Port window report at one corner

source flow/common/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set margin $::env(WINDOW_MARGIN)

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
read_db $::env(WINDOW_DB)
read_spef $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/rtr_tile_$mode.sdc

# Apply the planned edits
foreach edits $::env(WINDOW_EDITS) {
  puts "window: applying $edits"
  source $edits
}

# Write the worst slacks
set out [open $::env(WINDOW_OUT) w]
foreach side {max min} {
  puts $out [format "worst\t%s\t%.2f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# Write every data cell's output slacks
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match TAPCELL* $master] || [string match FILL* $master] || [string match DECAP* $master]} continue
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    puts $out [format "pin\t%s\t%s\t%s\t%s" [get_full_name $inst] $master $late $early]
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set net [sta::sta_to_db_net $net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    puts $out [format "input\t%s\t%s" [get_full_name $pin] [get_property $pin slack_max]]
  }
}

# Write the paths that miss the margin
# Setup is judged at the slow corner and hold at the fast one.
set side [expr {$corner eq "SS" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin]
set count 0
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set cells {}
  set previous ""
  set entry ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set previous $arrival
    }
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"
        && [[sta::sta_to_db_net [$pin net]] getSigType] ne "CLOCK"} {
      set inst [$pin instance]
      lappend cells "[get_full_name $inst]:[get_property $inst ref_name]:[format %.2f [expr {$arrival - $previous}]]:[get_full_name $pin]:$entry"
    }
    set previous $arrival
    set entry [get_full_name $pin]
  }
  puts $out [format "path\t%s\t%s\t%.2f\t%s" $side $endpoint [get_property $path slack] [join $cells " "]]
  incr count
}
close $out
puts "window: $mode $corner, $count $side paths within $margin ps, written to $::env(WINDOW_OUT)"
