# Threshold swaps on the routed tile

source flow/common/platform.tcl
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
read_db $::env(SWAP_SOURCE)

# Apply the swaps
# Every flavour of a cell has the same outline and pins, so the routing
# stands as it is. Any other kind of edit would need routing, and stops the
# stage.
set swaps 0
foreach edits $::env(SWAP_EDITS) {
  set file [open $edits]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {![regexp {^replace_cell \{([^\}]+)\} (\S+)$} $line -> inst master]} {
      error "swap: $edits has an edit that needs routing: $line"
    }
    replace_cell $inst $master
    incr swaps
  }
  close $file
}
puts "swap: $swaps cells swapped"

write_db $::env(SWAP_TARGET)
puts "swap: wrote $::env(SWAP_TARGET)"
