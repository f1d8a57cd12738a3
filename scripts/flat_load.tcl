# Flat fabric in OpenSTA

set flat_tiles {}
foreach row {0 1} {
  foreach column {0 1 2 3} {
    lappend flat_tiles u_tile_r${row}c${column}
  }
}

# Stop the session on a failed check
proc flat_fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

# Read a setting from the environment
proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  flat_fail "$name is not set"
}

# Name an input file that must exist
proc flat_input {name} {
  set path [flat_setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    flat_fail "input $name ($path) is missing"
  }
  return $path
}

# Run commands and return what they printed
proc flat_capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $log
    flat_fail $message
  }
  return $log
}

# Lines of a log that are warnings or errors
proc flat_warnings {log} {
  return [regexp -all -inline -line {^(?:Warning|Error)[ :].*$} $log]
}

# Find a pin that a report names
proc flat_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    flat_fail "a report names $name, which is not one pin"
  }
  return $pin
}

# Tile, root or port that owns a pin
# An instance name given with a trailing slash is owned like its pins.
# Every cell outside the tile copies is the top's own logic, which is the
# root unit and the reset and AXI output registers beside it.
proc flat_owner {name} {
  if {[regexp {^(u_tile_r[01]c[0-3])/} $name -> tile]} {
    return $tile
  }
  if {[string first / $name] < 0} {
    if {[string match cluster* $name]} {
      return cluster
    }
    if {[regexp {^(s_axis|m_axis)_} $name]} {
      return axis
    }
    return port
  }
  return root
}

# Read the design at one corner
proc flat_load {kind} {
  set ::flat_out [flat_setting FLAT_OUT]
  set corner [flat_setting FLAT_CORNER]
  set mode [flat_setting FLAT_MODE]

  # Remove the session's earlier results
  # A session that stops before it judges anything then leaves no table.
  file mkdir $::flat_out
  file delete {*}[glob -nocomplain $::flat_out/${kind}_${mode}_$corner.*]
  set top_netlist [flat_input FLAT_TOP_NETLIST]
  set tile_netlist [flat_input FLAT_TILE_NETLIST]
  set tile_spef [flat_input FLAT_TILE_SPEF]
  set sdc [flat_input FLAT_SDC]
  set top_spef ""
  if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
    set top_spef [flat_input FLAT_TOP_SPEF]
  }
  if {$top_spef eq "" && [flat_setting FLAT_REQUIRE_SPEF 1]} {
    flat_fail "sign-off needs the top's SPEF, and FLAT_TOP_SPEF is empty"
  }
  if {$corner ni {SS FF}} {
    flat_fail "corner $corner is neither SS nor FF"
  }
  puts "flat: mode $mode, corner $corner"
  puts "flat: top $top_netlist"
  puts "flat: tile $tile_netlist, $tile_spef"
  puts "flat: constraints $sdc"

  # Read one corner's cells
  # OpenSTA alone has suppress_msg, not OpenROAD's suppress_message, so the
  # kit's suppression file goes through a stand-in. One corner is loaded per
  # session because with several the clock latencies of the corners mix.
  if {![info exists ::env(FLOW_HOME)]} {
    flat_fail "FLOW_HOME is not set, so the kit cannot be found"
  }
  uplevel #0 {source flow/common/platform.tcl}
  proc ::suppress_message {tool id} { suppress_msg $id }
  source $::platform_dir/liberty_suppressions.tcl
  suppress_msg 1111
  foreach vt {RVT LVT SLVT} {
    foreach lib [liberty_files $corner $vt] {
      if {![file readable $lib]} {
        flat_fail "Liberty $lib is missing"
      }
      read_liberty $lib
    }
  }
  puts "flat: read the $corner cells"

  # Link the two levels
  set log [flat_capture {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design rtr_fabric
  }]
  set warnings [flat_warnings $log]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] "\n"]
    flat_fail "the design does not link cleanly ([llength $warnings] warnings)"
  }
  foreach tile $::flat_tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "rtr_tile" || [$cell is_leaf]} {
      flat_fail "$tile is not a linked copy of rtr_tile"
    }
  }
  set ::flat_registers {}
  foreach register [all_registers -cells] {
    dict lappend ::flat_registers [flat_owner [get_full_name $register]/] $register
  }
  foreach owner [concat $::flat_tiles root] {
    if {![dict exists $::flat_registers $owner]} {
      flat_fail "$owner has no registers"
    }
    puts "flat: $owner has [llength [dict get $::flat_registers $owner]] registers"
  }

  # Read the parasitics
  # A tile port that the top leaves open (the east link of column 3) has no
  # net outside, so the tile's SPEF can't join it, and that warning is read
  # as harmless. Any other warning means a part of some net is lost.
  set ::flat_estimate [expr {$top_spef eq ""}]
  if {$::flat_estimate} {
    puts "flat: WARNING no SPEF for the top, so the top's wires are not annotated and every figure is an estimate"
  } else {
    set log [flat_capture { read_spef $top_spef }]
    set warnings [flat_warnings $log]
    if {[llength $warnings]} {
      puts [join [lrange $warnings 0 9] "\n"]
      flat_fail "$top_spef gave [llength $warnings] warnings"
    }
    puts "flat: read $top_spef"
  }
  set open_ports 0
  foreach tile $::flat_tiles {
    set log [flat_capture { read_spef -path $tile $tile_spef }]
    foreach warning [flat_warnings $log] {
      if {[regexp {^Warning 1655: .* (\S+) not connected to net (\S+)\.$} $warning -> port net]
          && $net eq "$tile/$port"} {
        set pin [get_pins -quiet $tile/$port]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
          incr open_ports
          continue
        }
      }
      puts $warning
      flat_fail "$tile_spef does not read fully into $tile"
    }
  }
  puts "flat: read $tile_spef into [llength $::flat_tiles] tiles, $open_ports open tile ports"

  # Check that every net is annotated
  # Without the top's SPEF only the top's nets may lack parasitics: its own
  # nets entirely, and the tile nets that leave through a tile port in part.
  # The report gives each driver on a line indented by one space, and the
  # loads that a partial network misses below it by two.
  set log [flat_capture { report_parasitic_annotation -report_unannotated }]
  set channel [open $::flat_out/${kind}_${mode}_${corner}_parasitics.txt w]
  puts $channel $log
  close $channel
  set section ""
  set missing {}
  set partial {}
  set counts {}
  foreach line [split $log "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
      set section [expr {$part eq "" ? "missing" : "partial"}]
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
      lappend $section $pin
    }
  }
  foreach section {missing partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [set $section]]} {
      flat_fail "report_parasitic_annotation gave a report that does not read"
    }
  }

  # Sort the drivers without parasitics
  # A driver that drives nothing (the tree's dummy loads, a spare tie cell)
  # needs none. Without the top's SPEF a tile driver may lack them in part
  # only where its net leaves through a tile port.
  set unloaded 0
  set inside 0
  set outside 0
  foreach name $missing {
    if {[string first / $name] < 0} {
      incr outside
      continue
    }
    set net [[flat_pin $name] net]
    if {$net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] <= 1
                           && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr unloaded
    } elseif {[string match u_tile_* [flat_owner $name]]} {
      incr inside
      if {$inside <= 10} { puts "flat: no parasitics for the tile net at $name" }
    } else {
      incr outside
    }
  }
  set boundary 0
  foreach name $partial {
    set owner [flat_owner $name]
    if {![string match u_tile_* $owner]} continue
    set net [get_full_name [[flat_pin $name] net]]
    if {[llength [get_pins -quiet $net]] == 1} {
      incr boundary
    } else {
      incr inside
      if {$inside <= 10} { puts "flat: parasitics in part for the tile net at $name" }
    }
  }
  puts "flat: $unloaded drivers without a load, [expr {$inside + $outside}] others without parasitics,\
    [llength $partial] in part ($boundary through tile ports)"
  if {$inside} {
    flat_fail "$inside tile drivers without parasitics"
  }
  if {!$::flat_estimate && ($outside || [llength $partial])} {
    flat_fail "$outside top drivers without parasitics and [llength $partial] in part"
  }

  # Read the constraints against the built tree
  # The budgets count from the mean register arrival, which the SDC measures
  # once the clock is propagated. Flat, that mean is over every register of
  # the fabric, and the SDC names only the top's ports.
  set ::clock_tree_built 1
  set log [flat_capture { read_sdc $sdc }]
  puts -nonewline $log
  set warnings [flat_warnings $log]
  if {[llength $warnings]} {
    flat_fail "$sdc gave [llength $warnings] warnings, so some constraint matches nothing"
  }
  set_propagated_clock [all_clocks]
  puts "flat: read $sdc"

  # Move the scan enable constant off the clock gates
  # OpenSTA drops the unconditional CLK to GCLK arc of the kit's ICG once the
  # condition of another arc between those pins is true, and with SE at 1
  # that arc has the falling edge alone. In shift mode no rising edge would
  # pass a gate, so the constant goes on the scan flops' SE pins instead, and
  # the gates keep both edges with their test enable unknown.
  set gate_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    # Leave out the spare clock gates, whose inputs are tied low
    if {[string match *spare_* [get_full_name $cell]]} continue
    lappend gate_enables [$cell find_pin SE]
  }
  set held 0
  foreach pin $gate_enables {
    if {[sta::pin_sim_logic_value $pin] eq "1"} { incr held }
  }
  if {$held} {
    set scan_enables {}
    foreach register [all_registers -cells] {
      set pin [$register find_pin SE]
      if {$pin ne "NULL"} { lappend scan_enables $pin }
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    foreach pin $gate_enables {
      if {[sta::pin_sim_logic_value $pin] ne "X"} {
        flat_fail "[get_full_name $pin] still holds a constant"
      }
    }
    puts "flat: scan_en held at 1 on [llength $scan_enables] scan flops instead of the port, for $held clock gates"
  }

  # Check that a clock reaches every register
  # A register behind a gate whose enable is tied off in the fabric (a slot
  # that its link never fills) has a constant clock pin and is counted
  # apart. Any other register without a rising clock is a fault.
  sta::worst_slack_cmd max
  set ::flat_stopped {}
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} continue
    set owner [flat_owner [get_full_name $pin]]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      dict incr ::flat_stopped $owner
    } else {
      incr unclocked
      if {$unclocked <= 10} { puts "flat: no rising clock reaches [get_full_name $pin]" }
    }
  }
  dict for {owner count} $::flat_stopped {
    puts "flat: $owner has $count registers on a clock held constant"
  }
  if {$unclocked} {
    flat_fail "$unclocked registers have no rising clock"
  }
}

# Seconds to picoseconds
proc flat_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Merge the sessions' tables into one
# Every session must have left its table, and the merged table fails when
# any row does.
proc flat_summary {folder kind sessions out} {
  set rows {}
  set header ""
  set failed 0
  foreach session $sessions {
    set table $folder/${kind}_$session.csv
    set report $folder/${kind}_$session.txt
    foreach file [list $table $report] {
      if {![file isfile $file]} {
        puts "$kind: FAIL $file is missing"
        incr failed
      }
    }
    if {![file isfile $table]} continue
    set channel [open $table]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set header [lindex $lines 0]
    if {[llength $lines] < 2} {
      puts "$kind: FAIL $table has no rows"
      incr failed
    }
    foreach line [lrange $lines 1 end] {
      lappend rows $line
      puts "$kind: $line"
      if {[lindex [split $line ,] end] eq "FAIL"} {
        incr failed
      }
    }
  }
  set channel [open $out w]
  puts $channel $header
  puts $channel [join $rows "\n"]
  close $channel
  puts "$kind: wrote $out, [llength $rows] rows"
  if {$failed} {
    puts "$kind: FAIL ($failed)"
    exit 1
  }
  puts "$kind: PASS"
}
