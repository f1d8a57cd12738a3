# Flow checks that stop a run

# Read an SDC and fail on any warning
# OpenSTA only warns when a get_ports or get_pins finds nothing, which would
# let a constraint that matches nothing pass silently.
proc read_constraints {sdc} {
  puts "check: reading $sdc"
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "check: $sdc does not read: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
  if {$warnings > 0} {
    error "check: $sdc gave $warnings warnings, so some constraint matches nothing"
  }
}

# Fail on unconstrained ports, endpoints and clocks
# check_setup misses a port with only one of its -max and -min delays, whose
# setup or hold goes untimed, so the delays are also read back from write_sdc
# through a scratch file in the given folder.
proc check_constraints {{scratch build}} {
  puts "check: timing setup"
  utl::redirectStringBegin
  set clean [check_setup -verbose]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {!$clean} {
    # Pass the spare flops' clock pins, which are tied low
    set section ""
    set spares 0
    set others 0
    foreach line [split $log "\n"] {
      if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> section]} continue
      set item [string trim $line]
      if {$item eq ""} continue
      if {$section eq "unclocked register/latch pins" && [regexp {^spare_\w+/CLK$} $item]} {
        incr spares
      } else {
        incr others
      }
    }
    if {$others > 0 || $spares == 0} {
      error "check: check_setup found unconstrained ports, endpoints or clocks"
    }
    puts "check: $spares unclocked pins are the spare flops' tied clocks"
  }
  set written $scratch/constraints_[pid].sdc
  write_sdc -no_timestamp $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file
  file delete $written
  set exempt {}
  set budgets {}
  foreach line $lines {
    if {[regexp {^(create_clock|set_case_analysis) .*\[get_ports \{(.+)\}\]} $line -> command port]} {
      lappend exempt $port
    } elseif {[regexp {^set_(input|output)_delay .*\[get_ports \{(.+)\}\]} $line -> direction port]} {
      foreach side {max min} {
        if {[string match "* -$side *" $line] || ![regexp { -(max|min) } $line]} {
          dict set budgets $port $side 1
        }
      }
    }
  }
  set open {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $exempt} continue
    foreach side {max min} {
      if {![dict exists $budgets $name $side]} { lappend open "$name -$side" }
    }
  }
  if {[llength $open] > 0} {
    error "check: [llength $open] port budgets are missing: [lrange $open 0 5]"
  }
}

# Fail on any supply pin without its net
proc check_supplies {} {
  puts "check: supply pins"
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
      }
    }
  }
  if {$open > 0} {
    error "check: $open supply pins are not on a supply net"
  }
}
