# Hold buffers that the tile no longer needs
# Repair with two corners loaded leaves hold buffers on paths whose hold at
# FF has since grown well past any need. This plan removes such buffers,
# one at a time on the timer, until the cell area is back at the target
# utilization, and writes the removals as an edit file for the ECO stage.
# The session is window.tcl's: FF, func_1g2 (whose hold budgets are func's),
# the routed parasitics. Shift's hold at FF and func_1g2's at SS and TT come
# from their reports of the same layout.

source flow/common/platform.tcl
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {RVT LVT SLVT} {
  foreach lib [liberty_files FF $vt] {
    read_liberty $lib
  }
}
read_db $::env(WINDOW_DB)
read_spef $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/rtr_tile_func_1g2.sdc
set block [ord::get_db_block]
set floor $::env(TRIM_FLOOR)

# Cell area against the target
# As the layout figures count it: standard cells and taps, without fill and
# decaps, over the core box.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set excess [expr {$area - $::env(TRIM_UTILIZATION) * $core_area}]
puts [format "hold_trim: cell area %.2f um2, %.3f%% of the core, %.2f um2 over %.2f%%" $area \
  [expr {100 * $area / $core_area}] $excess [expr {100 * $::env(TRIM_UTILIZATION)}]]

# Hold slack at each cell's output in the other reports
# Shift at FF, and func_1g2 at SS and TT, where an input port's hold can be
# tighter than at FF. A buffer's delay there is taken as its delay at FF
# times the ratio given with the report (ASAP7's SS is about 2.2 times FF).
set others {}
foreach {path ratio} $::env(TRIM_REPORTS) {
  set early {}
  set report [open $path]
  foreach line [split [read $report] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "pin"} {
      set slack [lindex $fields 4]
      dict set early [lindex $fields 1] [expr {$slack eq "INF" ? 1e9 : $slack}]
    }
  }
  close $report
  if {[dict size $early] == 0} {
    error "hold_trim: FAIL no cell slacks in $path"
  }
  lappend others $early $ratio
}

# Hold buffers of the repair, each with its own delay and slacks
# A buffer's removal takes its delay off every path through it; the floor
# must hold in every report after that.
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name] || ![string match BUFx2_* [[$inst getMaster] getName]]} continue
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  set delay [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
  set fall [expr {[get_property $out arrival_min_fall] - [get_property $in arrival_min_fall]}]
  set delay [expr {max($delay, $fall)}]
  set early [get_property $out slack_min]
  if {$early eq "INF"} continue
  set left [expr {$early - $delay}]
  foreach {other ratio} $others {
    if {![dict exists $other $name]} {
      set left -1e9
      break
    }
    set left [expr {min($left, [dict get $other $name] - $ratio * $delay)}]
  }
  if {$left >= $floor} {
    lappend candidates [list $name $left $delay]
  }
}
puts "hold_trim: [llength $candidates] hold buffers would keep $floor ps of hold at FF without their delay"

# Hold buffers chained to one, up and down its path
proc chain {block name} {
  set found {}
  set todo [list $name]
  while {[llength $todo]} {
    set inst [$block findInst [lindex $todo 0]]
    set todo [lrange $todo 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set next [[$other getInst] getName]
        if {$next ne $name && [regexp {^hold[0-9]+$} $next] && ![dict exists $found $next]} {
          dict set found $next 1
          lappend todo $next
        }
      }
    }
  }
  return [dict keys $found]
}

# Remove the buffers with the most hold to spare first
# The timer is updated after each removal, so a later buffer on the same path
# sees the earlier one gone at FF in func_1g2. The other reports' figures are
# from before, so each removal's delay is charged to every hold buffer
# chained to it, and a later one must keep the floor with those charges.
set removed {}
set charged {}
set recovered 0.0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  if {$recovered >= $excess} break
  lassign $candidate name left delay
  set extra [expr {[dict exists $charged $name] ? [dict get $charged $name] : 0.0}]
  set worst_ratio 1.0
  foreach {other ratio} $others {
    set worst_ratio [expr {max($worst_ratio, $ratio)}]
  }
  if {$left - $worst_ratio * $extra < $floor} continue
  set inst [$block findInst $name]
  set early [get_property [get_pins $name/Y] slack_min]
  if {$early eq "INF" || $early - $delay < $floor} continue
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set chained [chain $block $name]
  set cells [llength [$block getInsts]]
  remove_buffers $name
  if {[$block findInst $name] ne "NULL" || [llength [$block getInsts]] != $cells - 1} {
    error "hold_trim: FAIL removing $name did not remove exactly that cell"
  }
  lappend removed $name
  foreach other $chained {
    dict set charged $other [expr {([dict exists $charged $other] ? [dict get $charged $other] : 0.0) + $delay}]
  }
  set recovered [expr {$recovered + $cell_area}]
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hold_trim: %d hold buffers removed, %.2f um2, worst hold at FF now %.2f ps" \
  [llength $removed] $recovered $worst]

# Write the removals
# Each removal checks that its buffer exists and that it alone goes, since
# remove_buffers with no match strips every buffer in the design. It
# destroys the wires of the buffer's nets, which the ECO routes again.
set out [open $::env(TRIM_OUT) w]
puts $out "# Hold buffer removals"
puts $out "# Generated by flow/rtr_tile/hold_trim.tcl on the timer at FF"
puts $out "# [llength $removed] buffers, [format %.2f $recovered] um2, each leaving $floor ps of hold or more\n"
if {[llength $removed]} {
puts $out {proc trim_hold_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "edits: no cell $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set cells [llength [$block getInsts]]
  remove_buffers $name
  if {[$block findInst $name] ne "NULL" || [llength [$block getInsts]] != $cells - 1} {
    error "edits: removing $name did not remove exactly that cell"
  }
}
}
}
foreach name $removed {
  puts $out "trim_hold_buffer $name"
}
close $out
puts "hold_trim: wrote $::env(TRIM_OUT)"
