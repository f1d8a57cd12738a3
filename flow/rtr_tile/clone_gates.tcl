# Clock gate clones

# Split a list of {iterm x y} into groups of at most $limit by halving the
# longer side of their bounding box
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set groups [expr {int(ceil(double([llength $sinks]) / $limit))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  return [list {*}[split_sinks [lrange $sorted 0 $half-1] $limit] \
    {*}[split_sinks [lrange $sorted $half end] $limit]]
}

# Give each group of a gate's registers a gate of its own
# The tree builder hangs three buffer levels under a gate of 128 to 248
# registers, and pads the ungated registers to match, which puts about 250 ps
# of insertion under 5% OCV on every path. A clone next to each group needs
# at most one level below it.
proc clone_clock_gates {limit master_name} {
  set block [ord::get_db_block]
  set clone_master [[ord::get_db] findMaster $master_name]
  set clones 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
    incr gates
    $inst swapMaster $clone_master
    set groups [split_sinks $sinks $limit]
    set number 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      if {$number == 0} {
        $inst setLocation $x $y
        incr number
        continue
      }
      set clone [odb::dbInst_create $block $clone_master "[$inst getName]_clone$number"]
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$number"]
      $clone_net setSigType [$net getSigType]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr number
      incr clones
    }
  }
  puts "clone_gates: $gates clock gates, $clones clones, at most $limit registers each, $master_name"
}
