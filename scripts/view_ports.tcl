# Port slacks, flat or through the tile's views

# Load the session
# flat reads both netlists and every SPEF like flat timing. views reads the
# top's sign-off session: its layout, its SPEF and the tile's Liberty view of
# the corner.
set kind $::env(VIEW_KIND)
set corner $::env(FLAT_CORNER)
set side [expr {$corner eq "SS" ? "max" : "min"}]
if {$kind eq "flat"} {
  source scripts/flat_load.tcl
  flat_load ports
} elseif {$kind eq "views"} {
  set session [open $::env(VIEW_SESSION)]
  set text [read $session]
  close $session
  foreach name {libs odb spef} {
    if {![regexp "set ::so::$name (\[^\\n\]*)" $text -> value]} {
      puts "view_ports: FAIL $::env(VIEW_SESSION) names no $name"
      exit 1
    }
    set $name [subst $value]
    if {$name ne "libs"} {
      set $name [lindex [set $name] 0]
    }
  }
  if {[info exists ::env(VIEW_TILE_LIB)] && $::env(VIEW_TILE_LIB) ne ""} {
    set libs [lmap lib $libs {expr {[string match */rtr_tile_*.lib $lib] ? $::env(VIEW_TILE_LIB) : $lib}}]
  }
  suppress_msg 1212
  foreach lib $libs { read_liberty $lib }
  read_verilog $::env(VIEW_NETLIST)
  link_design rtr_fabric
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc constraints/rtr_fabric_$::env(FLAT_MODE).sdc
  set_propagated_clock [all_clocks]
} else {
  puts "view_ports: FAIL VIEW_KIND is $kind, neither flat nor views"
  exit 1
}

# Write each cluster port's worst slack
set out [open $::env(VIEW_OUT) w]
set count 0
foreach port [get_ports {cluster*}] {
  set path [find_timing_paths -path_delay $side -through $port]
  if {$path eq ""} continue
  puts $out [format "%s\t%s\t%.2f" [get_full_name $port] $side [expr {[get_property $path slack]}]]
  incr count
}
close $out
if {!$count} {
  puts "view_ports: FAIL no cluster port has a path"
  exit 1
}
puts "view_ports: $kind $corner, $count cluster ports written to $::env(VIEW_OUT)"
