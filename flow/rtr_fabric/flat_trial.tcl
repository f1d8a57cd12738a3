# Threshold swaps of the top's own cells, tried on flat timing
# The fabric is loaded flat, as the flat timing check loads it (the top's
# netlist and parasitics with the tile's netlist and parasitics in each
# copy), at one mode and corner. At FF every hold end point under the
# margin is listed with the top's own cells on its path, and each such cell
# is swapped one threshold slower, timed and swapped back. At SS each swap
# listed by the FF sessions is timed the same way for setup. A swap keeps
# the cell's outline and pins, so the routed parasitics stand.

source scripts/flat_load.tcl
flat_load trial
set corner $::env(FLAT_CORNER)
set margin $::env(TRIAL_MARGIN)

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

# Pins whose paths a swap can change: the cell's own and the outputs that
# drive its inputs
proc affected_pins {inst} {
  set pins [get_pins -of_objects $inst]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
      lappend pins $driver
    }
  }
  return $pins
}

# One threshold slower, or nothing
# Registers, clock gates and latches keep their flavour: their swap moves
# their own timing checks and clock-to-output too.
proc slower {master} {
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master]} {
    return ""
  }
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    return $stem[dict get {SL L L R} $vt]
  }
  return ""
}

# Time one swap and undo it
proc try_swap {out name master endpoint} {
  set inst [get_cells $name]
  set old [get_property $inst ref_name]
  replace_cell $inst $master
  set target [get_pins -quiet $endpoint]
  if {$target eq ""} {
    set target [get_ports $endpoint]
  }
  set pins [affected_pins $inst]
  puts $out [join [list trial $name $master $endpoint [get_property $target slack_max] \
    [get_property $target slack_min] [worst_over $pins max] [worst_over $pins min]] "\t"]
  replace_cell $inst $old
}

set out [open $::env(TRIAL_OUT) w]
set count 0
if {$corner eq "FF"} {
  # Hold end points under the margin and the top's own cells on their paths
  # The paths are read to names first: a swap makes the timer's paths stale.
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set tries {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out [join [list miss $endpoint [get_property $path slack]] "\t"]
    # The points begin with the clock path of the start point or of an input
    # delay's reference pin, whose cells are left alone: the data path
    # begins at the start point.
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {!$data} {
        set data [expr {[get_full_name $pin] eq $start}]
        continue
      }
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      # Only the top's own cells: a tile's cells are inside its hardened copy
      if {[string first / $name] >= 0} continue
      set master [slower [get_property $inst ref_name]]
      if {$master eq ""} continue
      lappend tries [list $name $master $endpoint]
    }
  }
  foreach try $tries {
    try_swap $out {*}$try
    incr count
  }
} else {
  # Setup of every swap that an FF session tried
  set seen {}
  foreach path $::env(TRIAL_CANDIDATES) {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      set fields [split $line "\t"]
      if {[lindex $fields 0] ne "trial" || [dict exists $seen [lrange $fields 1 3]]} continue
      dict set seen [lrange $fields 1 3] 1
      try_swap $out {*}[lrange $fields 1 3]
      incr count
    }
    close $file
  }
}
close $out
puts "flat_trial: $::env(FLAT_MODE) $corner, $count swaps tried, written to $::env(TRIAL_OUT)"
