# Clock skew across the fabric

source scripts/flat_load.tcl
set started [clock seconds]
flat_load skew
puts "skew: loaded in [expr {[clock seconds] - $started}] s"
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::flat_out
set session ${mode}_$corner
set skew_limit [flat_setting FLAT_SKEW_LIMIT 100]
set neighbour_limit [flat_setting FLAT_NEIGHBOUR_LIMIT 40]

# Pick the arrival that each corner judges
# SS judges the late (max) arrivals and FF the early (min) ones. The other
# side is reported beside it, and their spread shows the derate.
set judged [expr {$corner eq "SS" ? "max" : "min"}]
set other [expr {$corner eq "SS" ? "min" : "max"}]

# Update the arrivals
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Latency of a rising clock pin in picoseconds
# Every register and gate here takes the rising edge, so a rise that comes
# from the clock's falling edge means an inverted branch, which is a fault.
proc rise_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  if {![regexp { \^ \(clock (prop|ideal)\)} [$path tag]]} {
    flat_fail "[get_full_name $pin] is clocked by the inverted clock"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Statistics of a list of arrivals
proc arrival_stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Collect the register arrivals
set arrivals {}
set late {}
set early {}
foreach pin [all_registers -clock_pins] {
  set value [rise_arrival $pin $judged]
  set spread [rise_arrival $pin $other]
  if {$value eq "" || $spread eq ""} continue
  dict lappend arrivals [flat_owner [get_full_name $pin]] $value
  lappend late [expr {max($value, $spread)}]
  lappend early [expr {min($value, $spread)}]
}

# Collect the clock gates
# Their CLK pins sit one level above the registers that they drive, so they
# are reported apart and left out of the register figures.
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [$cell find_pin CLK]
  set value [rise_arrival $pin $judged]
  if {$value ne ""} {
    dict lappend gates [flat_owner [get_full_name $pin]] $value
  }
}

# Open the report and the table
set table [open $out/skew_$session.csv w]
puts $table "mode,corner,item,value_ps,limit_ps,status"
set report [open $out/skew_$session.txt w]
puts $report "Clock skew, mode $mode, corner $corner, rising clock, $judged arrivals"
if {$flat_estimate} {
  puts $report "The top's wires are not annotated, so every figure is an estimate."
}
puts $report ""
set failures {}

# Write a result row
proc result {item value {limit ""}} {
  global table report failures mode corner
  set status reported
  if {$limit ne ""} {
    set status [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
      lappend failures "$item [format %.1f $value] ps over $limit ps"
    }
  }
  puts $table [format "%s,%s,%s,%.1f,%s,%s" $mode $corner $item $value $limit $status]
  puts $report [format "%-36s %9.1f ps %9s  %s" $item $value $limit $status]
  puts [format "skew: %-36s %9.1f ps %9s  %s" $item $value $limit $status]
}

# Report each level's mean arrival
set means {}
puts $report [format "%-12s %9s %9s %9s %9s %9s %9s" owner registers stopped min_ps mean_ps max_ps gates_mean]
foreach owner [concat $flat_tiles root] {
  lassign [arrival_stats [dict get $arrivals $owner]] count low mean high
  dict set means $owner $mean
  set gate_mean ""
  if {[dict exists $gates $owner]} {
    set gate_mean [format %.1f [lindex [arrival_stats [dict get $gates $owner]] 2]]
  }
  set held [expr {[dict exists $flat_stopped $owner] ? [dict get $flat_stopped $owner] : 0}]
  puts $report [format "%-12s %9d %9d %9.1f %9.1f %9.1f %9s" $owner $count $held $low $mean $high $gate_mean]
}
puts $report ""
foreach owner [concat $flat_tiles root] {
  result "mean $owner" [dict get $means $owner]
}

# Check the global skew
set all [concat {*}[dict values $arrivals]]
lassign [arrival_stats $all] count low mean high
result "global skew" [expr {$high - $low}] $skew_limit
result "earliest register" $low
result "latest register" $high
result "global skew with derate" [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]

# Check the mesh neighbours
# Neighbours are the adjacent columns of one row and the two tiles of one
# column.
foreach row {0 1} {
  foreach column {0 1 2} {
    set first u_tile_r${row}c$column
    set second u_tile_r${row}c[expr {$column + 1}]
    result "$first to $second" [expr {abs([dict get $means $first] - [dict get $means $second])}] $neighbour_limit
  }
}
foreach column {0 1 2 3} {
  set first u_tile_r0c$column
  set second u_tile_r1c$column
  result "$first to $second" [expr {abs([dict get $means $first] - [dict get $means $second])}] $neighbour_limit
}

# Compare the root with the tiles
set tile_sum 0.0
foreach tile $flat_tiles {
  set tile_sum [expr {$tile_sum + [dict get $means $tile]}]
}
set tile_mean [expr {$tile_sum / [llength $flat_tiles]}]
result "tiles mean" $tile_mean
result "root minus tiles mean" [expr {[dict get $means root] - $tile_mean}]

# Report the clock gates
foreach owner [concat $flat_tiles root] {
  if {[dict exists $gates $owner]} {
    lassign [arrival_stats [dict get $gates $owner]] count low mean high
    puts $report [format "gates %-12s %5d  min %7.1f  mean %7.1f  max %7.1f ps" $owner $count $low $mean $high]
  }
}

# Check the clock slew where a constraint limits it
# A set_max_transition that is not for data paths alone also limits the
# clock tree, so the slew is read at every pin of the tree from the clock
# port to the register clock pins.
set slew_limit ""
set channel [open [flat_setting FLAT_SDC]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> words] && ![string match "*-data_path*" $words]} {
    foreach word $words {
      if {[string is double -strict $word]} {
        if {$slew_limit eq "" || $word < $slew_limit} { set slew_limit $word }
        break
      }
    }
  }
}
close $channel
puts $report ""
if {$slew_limit eq ""} {
  puts $report "No set_max_transition in [flat_setting FLAT_SDC], so the clock slew has no limit to judge."
  puts "skew: no set_max_transition in [flat_setting FLAT_SDC], so the clock slew is not judged"
} else {
  set visited {}
  set frontier [lindex [[[sta::top_instance] find_pin clk] vertices] 0]
  set worst_slew 0.0
  set worst_pin ""
  for {set next 0} {$next < [llength $frontier]} {incr next} {
    set vertex [lindex $frontier $next]
    set pin [$vertex pin]
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    foreach edge_name {rise fall} {
      set slew [get_property $pin slew_max_$edge_name]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire" || ([$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]])} {
        lappend frontier [$edge to]
      }
    }
    $edges finish
  }
  puts "skew: [dict size $visited] clock tree pins, worst slew at $worst_pin"
  puts $report "Worst clock slew of [dict size $visited] tree pins at $worst_pin"
  result "clock slew" $worst_slew $slew_limit
}

puts $report ""
puts $report "Run time: [expr {[clock seconds] - $started}] s"
close $report
close $table
puts "skew: wrote $out/skew_$session.txt and $out/skew_$session.csv"
puts "skew: run time [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  flat_fail [join $failures ", "]
}
puts "skew: PASS"
