# Threshold swap trials at one corner
# Each candidate swap is applied, timed and undone, in a session laid out
# like window.tcl's: one corner, the routed parasitics and every planned
# edit. A swap keeps the cell's outline and pins, so the routed parasitics
# stand and the figures are the timer's own, not an estimate.

source flow/common/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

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
foreach edits $::env(WINDOW_EDITS) {
  puts "trial: applying $edits"
  source $edits
}

# Worst slack on one side over a list of pins, INF when none is timed
proc worst_over {pins side} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Pins whose paths a swap can change
# Those of the cell itself, the outputs that drive its inputs (their load
# changes), and where the cell drives a clock net, every pin of the cells
# it clocks (their launch and capture times move).
proc affected_pins {inst} {
  set pins [get_pins -of_objects $inst]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
      lappend pins $driver
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [$pin net]
    if {$net eq "NULL" || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} continue
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == input"] {
      lappend pins {*}[get_pins -of_objects [$load instance]]
    }
  }
  return $pins
}

# Try each candidate
# A line holds the cell, its new master and the endpoint that asked for it.
# The output line gives the endpoint's setup and hold slack and the worst of
# each over the affected pins, after the swap.
set in [open $::env(TRIAL_CANDIDATES)]
set out [open $::env(TRIAL_OUT) w]
set count 0
foreach line [split [read $in] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] name master endpoint
  # "clock" names the cell that drives the endpoint's clock pin, swapped one
  # threshold faster, which moves the capture earlier.
  if {$name eq "clock"} {
    set name ""
    set clock_pin [get_pins -quiet "[get_full_name [[get_pins $endpoint] instance]]/CLK"]
    if {[llength $clock_pin] == 1} {
      set driver [get_pins -quiet -of_objects [get_nets [get_full_name [$clock_pin net]]] -filter "direction == output"]
      if {[llength $driver] == 1} {
        set name [get_full_name [$driver instance]]
        set from [get_property [$driver instance] ref_name]
        set master [string map {_75t_L _75t_SL _75t_R _75t_L} $from]
      }
    }
    if {$name eq "" || $master eq $from} continue
  }
  set inst [get_cells -quiet $name]
  set target [get_pins -quiet $endpoint]
  if {$target eq ""} {
    set target [get_ports -quiet $endpoint]
  }
  if {[llength $inst] != 1 || [llength $target] != 1} {
    error "trial: FAIL no single cell $name or endpoint $endpoint"
  }
  set old [get_property $inst ref_name]
  replace_cell $inst $master
  set pins [affected_pins $inst]
  puts $out [join [list trial $name $master $endpoint [get_property $target slack_max] \
    [get_property $target slack_min] [worst_over $pins max] [worst_over $pins min]] "\t"]
  replace_cell $inst $old
  incr count
}
close $in
close $out
puts "trial: $mode $corner, $count swaps tried, written to $::env(TRIAL_OUT)"
