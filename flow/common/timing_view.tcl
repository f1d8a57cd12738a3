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

# Write the timing model and replace its input check arcs
# write_timing_model moves the SDC's derates aside while it builds the model,
# so each setup and hold arc is nominal and misses the OCV of the block's own
# data path and capture clock, 12 to 17 ps on the tile's local inputs at SS.
# Clock-to-output and combinational arcs are cell arcs, which the level above
# derates like any other, so they are kept.
proc write_timing_view {library file} {
  set clock [lindex [all_clocks] 0]
  write_timing_model -library_name $library $file

  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set measured {}
  foreach port [all_inputs -no_clocks] {
    dict set measured [get_full_name $port] [input_margins $port]
  }

  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set pin ""
  set type ""
  set replaced 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    } elseif {$type ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
      set side [expr {$type eq "setup" ? "max" : "min"}]
      if {![dict exists $measured $pin $edge,$side]} {
        error "timing_view: no $type path from $pin ($edge) for an arc of the model"
      }
      set line [format {%svalues("%.5f");} $indent [dict get $measured $pin $edge,$side]]
      incr replaced
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    lappend output $line
  }
  if {!$replaced} {
    error "timing_view: the model has no input check arcs to replace"
  }
  set target [open $file w]
  puts -nonewline $target [join $output "\n"]
  close $target
  unset_input_delay -clock $clock [all_inputs -no_clocks]
  puts "timing_view: wrote $file with $replaced derated check values"
}
