# Earlier clock for hold-bound input registers

# Find the gate or port at the root of a clock net
proc clock_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Move input registers that miss hold at FF to an earlier clock net
# A local input may change 15 ps before the mean edge, and OCV adds about
# 13 ps more at FF, so a register that samples it within a few gates needs
# its clock no later than the mean. Where the same path has too little setup
# slack at SS for a hold buffer, the register is moved to the nearest net of
# its own tree (the same gate, or the port for an ungated register) whose
# buffer drives it 5 to 20 ps before the mean at FF. It then gains the hold
# without a buffer and keeps most of its setup. A net takes at most 40 loads.
proc move_to_early_leaves {corner margin} {
  set block [ord::get_db_block]
  if {![info exists ::eco_nets]} {
    set ::eco_nets {}
  }
  set mean [mean_clock_arrival clk $corner]
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $margin]

  # Find the registers fed straight from an input port
  # The path ends are read out before any slack query, which would update
  # the timing and leave them dangling.
  set found {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set pin [get_property $end endpoint]
    if {![$start is_top_level_port] || [$pin is_top_level_port]} continue
    lappend found [list $pin [get_property $end slack]]
  }
  set registers {}
  foreach entry $found {
    lassign $entry pin hold
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set setup [get_property $pin slack_max]
    if {$setup > 2 * ($margin - $hold) + 10.0} continue
    dict set registers [$inst getName] $inst
  }
  puts "early_clock: [dict size $registers] input registers within $margin ps of a hold miss at $corner, without the setup slack for buffers"

  # Measure each clock net's arrival at its driver
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set pin [sta::find_pin [[$driver getInst] getName]/Y]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [dict get $times clk $corner]]
    lassign [[$driver getInst] getLocation] x y
    set sinks [expr {[llength [$net getITerms]] - 1}]
    dict set leaves [$net getName] [list $net $arrival $x $y $sinks [clock_source $net]]
  }

  # Reconnect each register to the nearest early net
  set moved 0
  dict for {name inst} $registers {
    set clock_pin [$inst findITerm CLK]
    set current [$clock_pin getNet]
    set source [clock_source $current]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    dict for {leaf entry} $leaves {
      lassign $entry net arrival leaf_x leaf_y sinks leaf_source
      if {$net eq $current || $leaf_source ne $source || $sinks >= 40} continue
      if {$arrival > $mean - 5.0 || $arrival < $mean - 20.0} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > [ord::microns_to_dbu 60.0]} {
      puts "early_clock: no early leaf within 60 um of $name"
      continue
    }
    lassign [dict get $leaves $best] net arrival leaf_x leaf_y sinks leaf_source
    lappend ::eco_nets [$current getName] [$net getName]
    $clock_pin disconnect
    $clock_pin connect $net
    dict set leaves $best [list $net $arrival $leaf_x $leaf_y [expr {$sinks + 1}] $leaf_source]
    incr moved
    puts [format "early_clock: %s to %s (%.1f ps at %s, mean %.1f ps)" $name $best $arrival $corner $mean]
  }
  return $moved
}
