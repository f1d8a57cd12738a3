# Timing views with derated input checks

# Measure an input's worst setup and hold margins with the derates
# Each margin is the one write_timing_model defines, data arrival less the
# capture clock's latency plus the check for setup, and the reverse for hold,
# taken from an input delay of zero on that pin.
proc input_margins {port} {
  set margins {}
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set check [$end margin]
      if {$side eq "max"} {
        set margin [expr {$arrival - $latency + $check}]
      } else {
        set margin [expr {$latency - $arrival + $check}]
      }
      dict set margins $edge,$side [expr {$margin * 1e12}]
    }
  }
  return $margins
}

# Measure each output's nominal clock-to-output shift from latest to earliest
# The model's clock-to-output tables hold the latest path at every load, and
# the level above reads the same table for hold. The shift moves a table to
# the earliest path, from clock edge to pin with the derates off, as the
# model's own delays are.
proc output_shifts {clock} {
  unset_timing_derate
  set_output_delay 0 -clock $clock [all_outputs]
  set shifts {}
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set arrivals {}
      foreach side {max min} {
        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} break
        lappend arrivals [[lindex $ends 0] data_arrival_time]
      }
      if {[llength $arrivals] == 2} {
        dict set shifts [get_full_name $port] $edge [expr {([lindex $arrivals 1] - [lindex $arrivals 0]) * 1e12}]
      }
    }
  }
  return $shifts
}

# Write the timing model and replace its input check arcs
# write_timing_model moves the SDC's derates aside while it builds the model,
# so each setup and hold arc is nominal and misses the OCV of the block's own
# data path and capture clock, 12 to 17 ps on the tile's local inputs at SS.
# Clock-to-output and combinational arcs are cell arcs, which the level above
# derates like any other, so they are kept.
proc write_timing_view {library file {outputs latest}} {
  set clock [lindex [all_clocks] 0]
  write_timing_model -library_name $library $file

  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set measured {}
  foreach port [all_inputs -no_clocks] {
    dict set measured [get_full_name $port] [input_margins $port]
  }
  set shifts {}
  if {$outputs eq "earliest"} {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
    set shifts [output_shifts $clock]
  }

  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set pin ""
  set type ""
  set table ""
  set replaced 0
  set shifted 0
  set edges 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (setup_rising|hold_rising|rising_edge);} $line -> type]} {
      if {$type eq "rising_edge"} { incr edges }
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      if {![dict exists $measured $pin $edge,$side]} {
        error "timing_view: no $type path from $pin ($edge) for an arc of the model"
      }
      set line [format {%svalues("%.5f");} $indent [dict get $measured $pin $edge,$side]]
      incr replaced
    } elseif {$type eq "rising_edge" && $outputs eq "earliest" && $table in {cell_rise cell_fall}
              && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      if {![dict exists $shifts $pin $edge]} {
        error "timing_view: no clocked path to $pin ($edge) for an arc of the model"
      }
      set shift [dict get $shifts $pin $edge]
      set values [lmap number [split $value ","] {format %.5f [expr {[string trim $number] + $shift}]}]
      set line [format {%svalues("%s");} $indent [join $values ","]]
      incr shifted
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    lappend output $line
  }
  if {!$replaced} {
    error "timing_view: the model has no input check arcs to replace"
  }
  if {$outputs eq "earliest" && (!$shifted || $shifted != 2 * $edges)} {
    error "timing_view: $shifted clock-to-output tables moved of the $edges arcs' [expr {2 * $edges}]"
  }
  set target [open $file w]
  puts -nonewline $target [join $output "\n"]
  close $target
  puts "timing_view: wrote $file with $replaced derated check values and $shifted clock-to-output tables moved to the earliest path"
}
