# Flat timing of the fabric

source scripts/flat_load.tcl
set started [clock seconds]
flat_load timing
puts "flat: loaded in [expr {[clock seconds] - $started}] s"
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::flat_out
set session ${mode}_$corner

# Group a path by its two ends
# A path that touches a cluster port is a cluster path, else one that touches
# the root or the AXI ports is a root path, else one that touches another
# port is a port path. A path between two tile copies is a mesh link.
proc path_group {start end} {
  set owners [list $start $end]
  if {"cluster" in $owners} { return cluster }
  if {"root" in $owners || "axis" in $owners} { return root }
  if {"port" in $owners} { return port }
  if {$start ne $end} { return mesh }
  return tile
}
set groups {mesh cluster root tile port}

# Collect the start points
set starts $flat_registers
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    dict lappend starts [flat_owner [get_full_name $port]] $port
  }
}

# Find the worst path to every end point from each start set
# A filtered search from each set gives, for every end point that it reaches,
# the worst path that starts there. Grouping those by their end points gives
# each group's worst slack and violators, even where a worse path of another
# group ends at the same point.
set path_count 10000000
sta::set_report_path_format full_clock_expanded
set worst {}
set violators {}
set found {}
set examples {}
set reached {}
set copies {}
dict for {owner points} $starts {
  set lap [clock milliseconds]
  set ends [find_timing_paths -from $points -path_delay min_max \
    -group_path_count $path_count -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set side [$end min_max]
    set group [path_group $owner [flat_owner $pin]]
    set slack [expr {[$end slack] * 1e12}]
    dict set found $group,$side $pin 1
    if {![dict exists $reached $pin,$side] || $slack < [dict get $reached $pin,$side]} {
      dict set reached $pin,$side $slack
    }
    if {![dict exists $worst $group,$side] || $slack < [dict get $worst $group,$side]} {
      dict set worst $group,$side $slack
      dict set examples $group,$side [flat_capture { sta::report_path_end $end }]
    }
    if {$slack < 0} {
      dict set violators $group,$side $pin 1
    }
    if {$group eq "tile" && (![dict exists $copies $owner,$side] || $slack < [dict get $copies $owner,$side])} {
      dict set copies $owner,$side $slack
    }
  }
  puts [format "flat: %-12s %6d paths in %.1f s" $owner [llength $ends] [expr {([clock milliseconds] - $lap) / 1000.0}]]
}

# Check that the groups hold every end point's worst path
set ends [find_timing_paths -path_delay min_max -group_path_count $path_count -endpoint_path_count 1]
set lost 0
foreach end $ends {
  set key [get_full_name [$end pin]],[$end min_max]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $reached $key] || [dict get $reached $key] > $slack + 0.01} {
    set grouped [expr {[dict exists $reached $key] ? [format "%.3f ps" [dict get $reached $key]] : "none"}]
    incr lost
    if {$lost <= 10} { puts [format "flat: no group holds the worst path to %s (%.3f ps, grouped %s)" $key $slack $grouped] }
  }
}
puts "flat: [llength $ends] end points, $lost without a group"
puts "flat: worst setup [flat_ps [sta::worst_slack_cmd max]] ps, hold [flat_ps [sta::worst_slack_cmd min]] ps"

# Judge the groups
# Setup is judged at SS alone and hold at both corners. Slacks are judged as
# timed and shown to 0.001 ps, so that a miss smaller than the shown step
# still fails.
set table [open $out/timing_$session.csv w]
puts $table "mode,corner,group,check,worst_ps,violators,endpoints,judged,status"
set report [open $out/timing_$session.txt w]
puts $report "Flat timing, mode $mode, corner $corner"
if {$flat_estimate} {
  puts $report "The top's wires are not annotated, so every figure is an estimate."
}
puts $report ""
puts $report [format "%-8s %-6s %10s %10s %10s  %s" group check worst_ps violators endpoints status]
set failures {}
foreach group $groups {
  foreach side {max min} check {setup hold} {
    set judged [expr {$check eq "hold" || $corner eq "SS"}]
    set key $group,$side
    set count [expr {[dict exists $found $key] ? [dict size [dict get $found $key]] : 0}]
    set slack [expr {$count ? [dict get $worst $key] : ""}]
    set shown [expr {$count ? [format %.3f $slack] : ""}]
    set bad [expr {[dict exists $violators $key] ? [dict size [dict get $violators $key]] : 0}]
    set status PASS
    if {!$count} {
      set status FAIL
      lappend failures "$group $check has no paths"
    } elseif {$judged && $slack < 0} {
      set status FAIL
      lappend failures "$group $check worst slack $shown ps"
    } elseif {!$judged} {
      set status "not judged"
    }
    puts $table "$mode,$corner,$group,$check,$shown,$bad,$count,[expr {$judged ? "yes" : "no"}],$status"
    puts $report [format "%-8s %-6s %10s %10s %10s  %s" $group $check $shown $bad $count $status]
    puts [format "flat: %-8s %-6s worst %9s ps, %5d violators of %6d end points  %s" $group $check $shown $bad $count $status]
  }
}
set status PASS
if {$lost} {
  set status FAIL
  lappend failures "$lost end points without a group"
}
puts $table "$mode,$corner,all,grouping,,$lost,[llength $ends],yes,$status"
puts $report ""
puts $report "End points without a group: $lost"

# Report each tile copy inside
puts $report ""
puts $report [format "%-12s %10s %10s" copy setup_ps hold_ps]
foreach tile $flat_tiles {
  set figures {}
  foreach side {max min} {
    lappend figures [expr {[dict exists $copies $tile,$side] ? [format %.3f [dict get $copies $tile,$side]] : "none"}]
  }
  puts $report [format "%-12s %10s %10s" $tile {*}$figures]
}
puts $report ""
puts $report "Run time: [expr {[clock seconds] - $started}] s"

# Write each group's worst paths
foreach group $groups {
  foreach side {max min} check {setup hold} {
    if {[dict exists $examples $group,$side]} {
      puts $report "\nWorst $check path of the $group group\n"
      puts $report [dict get $examples $group,$side]
    }
  }
}
close $report
close $table
puts "flat: wrote $out/timing_$session.txt and $out/timing_$session.csv"
puts "flat: run time [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  flat_fail [join $failures ", "]
}
puts "flat: PASS"
