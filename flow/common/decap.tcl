# Decap fill

# Fill the empty sites with decaps, nearest the hot registers first
# filler_placement takes each gap's implant from its neighbours, so the
# decaps go in everywhere first. Those beyond the area share are then taken
# out again from the far end, and the finishing stage's plain fillers close
# their gaps. The decaps are spacers, so an ECO's remove_fillers clears them
# with the fillers, and it fills again before its detailed routing.
proc insert_decaps {block hot_patterns share report} {
  set micron [$block getDbUnitsPerMicron]
  set masters {}
  foreach vt {RVT LVT SLVT} {
    foreach size {10 6 4 2 1} {
      lappend masters DECAPx${size}_ASAP7_75t_[dict get $::vt_suffix $vt]
    }
  }
  # Close the gaps narrower than a decap with fillers, then free them again
  foreach vt {RVT LVT SLVT} {
    lappend masters FILLER_ASAP7_75t_[dict get $::vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $::vt_suffix $vt]
  }
  filler_placement -prefix DECAP_ $masters
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && [string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  # Mark the bins that hold a hot register
  set bin [expr {2 * $micron}]
  set core [$block getCoreArea]
  set columns [expr {[$core dx] / $bin + 1}]
  set rows [expr {[$core dy] / $bin + 1}]
  set queue {}
  set distance {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    foreach pattern $hot_patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
        if {![dict exists $distance $key]} {
          dict set distance $key 0
          lappend queue $key
        }
        break
      }
    }
  }
  if {[llength $queue] == 0} { error "decap: no register matches $hot_patterns" }

  # Spread the distance over the bins
  for {set head 0} {$head < [llength $queue]} {incr head} {
    lassign [lindex $queue $head] column row
    set next [expr {[dict get $distance [list $column $row]] + 1}]
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      lassign $key c r
      if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows || [dict exists $distance $key]} continue
      dict set distance $key $next
      lappend queue $key
    }
  }

  # Keep the nearest decaps within the share of the empty area
  set decaps {}
  set empty 0.0
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set empty [expr {$empty + $area}]
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    lappend decaps [list [dict get $distance $key] $x $y $area $inst]
  }
  set budget [expr {$share * $empty}]
  set kept 0.0
  set counts {}
  set removed 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $decaps]]] {
    lassign $entry bins x y area inst
    if {$kept + $area > $budget} {
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    set kept [expr {$kept + $area}]
    dict incr counts [[$inst getMaster] getName]
  }
  global_connect

  # Report the decaps by master
  set file [open $report w]
  puts $file [format "decaps %d, %.1f um2 of %.1f um2 of empty sites (share %.2f), %d taken out" \
    [tcl::mathop::+ 0 {*}[dict values $counts]] $kept $empty $share $removed]
  foreach master [lsort [dict keys $counts]] {
    puts $file [format "%-24s %6d" $master [dict get $counts $master]]
  }
  close $file
  puts "decap: [lindex [split [exec head -1 $report] ,] 0], [format %.1f $kept] um2"
}
