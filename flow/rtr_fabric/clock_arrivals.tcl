# Clock arrivals of the fabric's tiles and root

# The mean arrival at the eight tiles' clk pins and at the root's registers,
# at SS and FF, as one line of text. Each is midway between the early and the
# late arrival, as the budgets' reference is.
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set words {}
  foreach corner {SS FF} {
    set total 0.0
    set count 0
    foreach pin [get_pins u_tile_*/clk] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set total [expr {$total + [sta::time_sta_ui [dict get $times clk $corner]]}]
      incr count
    }
    if {$count != 8} {
      error "clock_arrivals: found $count tile clk pins, expected 8"
    }
    lappend words [format "%s tiles' clk pins %.1f ps, root's registers %.1f ps" $corner \
      [expr {$total / $count}] [mean_clock_arrival clk $corner]]
  }
  join $words "; "
}
