# Clock arrivals of the fabric's tiles and root, and their balance

# The tile's mean insertion delay at SS and FF
# The tile's views stage measures it with the trunk's slew on clk and no
# driving cell, as flat timing sees the tile (flow/rtr_tile/views.tcl).
proc read_tile_insertion {} {
  set insertion {}
  foreach corner {SS FF} {
    set path $::env(TILE_REPORTS)/clock_insertion_$corner.txt
    if {![file exists $path]} {
      error "clock_arrivals: $path is missing"
    }
    set text [exec cat $path]
    if {![regexp "^mean clock insertion $corner (\[0-9.\]+) ps\$" $text -> value]} {
      error "clock_arrivals: $path does not give the insertion at $corner"
    }
    dict set insertion $corner $value
  }
  return $insertion
}

# The mean clock arrival of each unit's registers at SS and FF
# A tile's registers arrive its mean insertion after its clk pin; the root's
# are measured. Each arrival is midway between the early and the late one, as
# the budgets' reference is, so that the root and the tiles compare as flat
# timing compares them. Returns {unit {SS ps FF ps}}.
proc unit_arrivals {insertion} {
  sta::worst_slack_cmd max
  set arrivals {}
  set tiles 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise 1]
    foreach corner {SS FF} {
      dict set arrivals [$inst getName] $corner \
        [expr {[sta::time_sta_ui [dict get $times clk $corner]] + [dict get $insertion $corner]}]
    }
    incr tiles
  }
  if {$tiles != 8} {
    error "clock_arrivals: found $tiles tiles, expected 8"
  }
  foreach corner {SS FF} {
    dict set arrivals root $corner [mean_clock_arrival clk $corner]
  }
  return $arrivals
}

# The root's offset from the tiles' mean at SS and FF, as {SS ps FF ps}
proc root_offsets {arrivals} {
  set offsets {}
  foreach corner {SS FF} {
    set tiles {}
    dict for {unit times} $arrivals {
      if {$unit ne "root"} { lappend tiles [dict get $times $corner] }
    }
    dict set offsets $corner [expr {[dict get $arrivals root $corner] - [tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
  }
  return $offsets
}

# The tiles' mean, the root's offset from it and the spread of all units
proc arrival_text {arrivals} {
  set words {}
  foreach corner {SS FF} {
    set tiles {}
    dict for {unit times} $arrivals {
      if {$unit ne "root"} { lappend tiles [dict get $times $corner] }
    }
    set all [list {*}$tiles [dict get $arrivals root $corner]]
    set mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
    lappend words [format "%s tiles %.1f ps (%.1f to %.1f), root %+.1f ps from them, spread %.1f ps" \
      $corner $mean [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] \
      [expr {[dict get $arrivals root $corner] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  join $words "; "
}

# The arrivals of the eight tiles' clk pins and the root as one line
proc clock_arrivals {} {
  arrival_text [unit_arrivals [read_tile_insertion]]
}

# The same cell at another threshold voltage
# The kit's three flavours of a cell share one layout, so a swap needs no new
# routing.
proc flavour {master vt} {
  set name [regsub {_(R|L|SL)$} [$master getName] "_$vt"]
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "clock_arrivals: no cell $name"
  }
  return $found
}

# Balance the root against the tiles by threshold swaps of the trunk's buffers
# The top's sign-off counts the port budgets from a root register and flat
# timing from the mean of all registers, which the tiles' make. The top's
# repairs count from the root, so a root that is late at FF leaves flat hold
# short on the cluster inputs by as much, and a root that is early at SS
# leaves flat setup short there (F11: 14.6 ps less setup on the cluster
# inputs in flat timing than through the views). Each buffer of the trunk,
# its branches and the root's branch (clk*_N) may be RVT, LVT (as built) or
# SLVT. The effect of every swap on every unit is measured alone, the swaps
# are taken to add, and the set of least cost is applied. The cost is what
# the root lies after the tiles' mean at FF plus what it lies before it at
# SS, since the repair stage widens its hold and setup margins by those
# offsets, plus a twentieth of the tiles' spread at each corner and 0.05 ps
# for each swap, so that nothing moves for nothing. A swap moves SS about
# twice as far as FF, while the wires that move the root against the tiles
# from one routing to the next move both alike, so the two corners cannot
# both be levelled.
# Buffers whose swaps move every unit alike are left out. Returns the
# applied swaps as {name flavour}.
proc balance_clock {insertion} {
  set block [ord::get_db_block]
  set base [unit_arrivals $insertion]
  set units [list {*}[lsearch -all -inline -not -exact [dict keys $base] root] root]
  set knobs {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^clk(trunk|west|east|column|root)_[0-9]+$} [$inst getName]]} continue
    set built [$inst getMaster]
    set options [dict create L {}]
    foreach vt {R SL} {
      $inst swapMaster [flavour $built $vt]
      set moved [unit_arrivals $insertion]
      set shift {}
      foreach unit $units {
        foreach corner {SS FF} {
          dict set shift $unit $corner [expr {[dict get $moved $unit $corner] - [dict get $base $unit $corner]}]
        }
      }
      dict set options $vt $shift
    }
    $inst swapMaster $built
    # Keep the buffer if some unit moves apart from the others
    # Its spread is the most that one of its swaps moves two units apart.
    set spread 0.0
    foreach vt {R SL} {
      foreach corner {SS FF} {
        set values {}
        foreach unit $units { lappend values [dict get $options $vt $unit $corner] }
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
      }
    }
    if {$spread > 0.5} {
      lappend knobs [list $inst $options $spread]
    }
  }
  puts "balance: [llength $knobs] buffers move the units apart: [join [lmap knob $knobs {[lindex $knob 0] getName}] { }]"

  # Search the fourteen that move the units furthest apart
  # The search below tries all three flavours of each buffer, 4.8 million
  # sets for fourteen, and each one more triples it (twelve took under a
  # minute, thirteen a few). Tops on T16 and T17 had 10 and 11 such buffers,
  # and one on the first tile of release run 2.0 had 13, where the root's own
  # buffer, clkroot_0, moved the units least of all but was the one that
  # moves the root against the tiles. The buffers left out beyond fourteen
  # are those whose swaps move the units least against each other; the list
  # is sorted by name before, and lsort keeps the order of equals, so that
  # ties fall the same way in every run.
  if {[llength $knobs] > 14} {
    set ranked [lsort -real -decreasing -index 2 $knobs]
    set left [lrange $ranked 14 end]
    set knobs [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} \
      [lrange $ranked 0 13]]
    puts "balance: left out, moving the units least: [join [lmap knob $left \
      {format "%s %.2f ps" [[lindex $knob 0] getName] [lindex $knob 2]}] {, }]"
  }

  # Search every combination on the additive model
  # Arrivals are kept as one vector, the SS values of the units and then the
  # FF values, and each swap adds its shifts to it.
  set vector {}
  foreach corner {SS FF} {
    foreach unit $units { lappend vector [dict get $base $unit $corner] }
  }
  set ::balance_moves {}
  foreach knob $knobs {
    set moves {}
    foreach vt {R SL} {
      set shift {}
      foreach corner {SS FF} {
        foreach unit $units { lappend shift [dict get [lindex $knob 1] $vt $unit $corner] }
      }
      lappend moves $shift
    }
    lappend ::balance_moves $moves
  }
  set ::balance_units [llength $units]
  set ::balance_best [list 1e9 {}]
  balance_search 0 $vector 0.0 {}
  set best [lindex $::balance_best 1]

  # Apply the best set and measure it
  set applied {}
  foreach knob $knobs vt $best {
    if {$vt eq "L"} continue
    set inst [lindex $knob 0]
    $inst swapMaster [flavour [$inst getMaster] $vt]
    lappend applied [$inst getName] $vt
  }
  puts "balance: before: [arrival_text $base]"
  puts "balance: swaps: [expr {[llength $applied] ? $applied : {none}}]"
  puts "balance: after: [arrival_text [unit_arrivals $insertion]]"
  return $applied
}

# One level of the search: the knob at index as built, RVT or SLVT
# The vector holds the tiles' SS arrivals, the root's, then the same at FF.
proc balance_search {index vector cost choice} {
  if {$cost >= [lindex $::balance_best 0]} return
  if {$index == [llength $::balance_moves]} {
    set count $::balance_units
    set tiles_ss [lrange $vector 0 [expr {$count - 2}]]
    set tiles_ff [lrange $vector $count [expr {2 * $count - 2}]]
    set offset_ss [expr {[lindex $vector [expr {$count - 1}]] - [tcl::mathop::+ {*}$tiles_ss] / ($count - 1)}]
    set offset_ff [expr {[lindex $vector end] - [tcl::mathop::+ {*}$tiles_ff] / ($count - 1)}]
    set total [expr {$cost + max(0.0, $offset_ff) + max(0.0, -$offset_ss) \
      + 0.05 * ([tcl::mathfunc::max {*}$tiles_ss] - [tcl::mathfunc::min {*}$tiles_ss]) \
      + 0.05 * ([tcl::mathfunc::max {*}$tiles_ff] - [tcl::mathfunc::min {*}$tiles_ff])}]
    if {$total < [lindex $::balance_best 0]} {
      set ::balance_best [list $total $choice]
    }
    return
  }
  balance_search [expr {$index + 1}] $vector $cost [list {*}$choice L]
  foreach vt {R SL} shift [lindex $::balance_moves $index] {
    balance_search [expr {$index + 1}] [lmap value $vector move $shift {expr {$value + $move}}] \
      [expr {$cost + 0.05}] [list {*}$choice $vt]
  }
}
