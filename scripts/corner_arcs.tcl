# FF delays of cells whose arcs differ between corners

source flow/common/platform.tcl
set session $::env(ARCS_SESSION)
set out $::env(ARCS_OUT)

# Read the timing views as the flow's two-corner sessions do, or FF alone
if {$session eq "both"} {
  define_corners SS FF
  set corners {SS FF}
} else {
  define_corners FF
  set corners FF
}
# A case meant to fail gives the two-corner session's FF corner other files
set fast_files FF
if {$session eq "both" && [info exists ::env(ARCS_FAST_FILES)]} {
  set fast_files $::env(ARCS_FAST_FILES)
}
foreach corner $corners {
  set files [expr {$corner eq "FF" ? $fast_files : $corner}]
  foreach vt {RVT LVT SLVT} {
    foreach lib [liberty_files $files $vt] {
      read_liberty -corner $corner $lib
    }
  }
}

# Build one instance of each listed cell between ports
set cells [split [string trim [exec cat $::env(ARCS_CELLS)]] "\n"]
if {![llength $cells]} {
  error "corner_arcs: no cells listed in $::env(ARCS_CELLS)"
}
set netlist [open $out/cells.v w]
set ports {}
set body {}
set index 0
foreach cell $cells {
  set pins {}
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$cell] 0]] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set net ${direction}_${index}_$name
    lappend ports "$direction $net"
    lappend pins ".$name\($net\)"
  }
  lappend body "  $cell u$index ([join $pins {, }]);"
  incr index
}
puts $netlist "module cells ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports { puts $netlist "  $port;" }
puts $netlist [join $body "\n"]
puts $netlist "endmodule"
close $netlist
read_verilog $out/cells.v
link_design cells

# Time every output from a virtual clock
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition 20 [all_inputs]
set_load 1 [all_outputs]

# Write the earliest arrival of each output edge at FF
set report [open $out/arrivals_$session.txt w]
set count 0
foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay min -corner FF -group_path_count 1]
    if {![llength $paths]} {
      error "corner_arcs: no $edge path to $port"
    }
    puts $report [format "%s %s %.4f" $port $edge [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]]
    incr count
  }
}
close $report
puts "corner_arcs: $session session, [llength $cells] cells, $count output edges timed at FF"
